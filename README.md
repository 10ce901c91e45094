# Cuero-RDO

Cuero-RDO is the bin-rate estimator of an AVS3 broadcast encoder. It takes 4x4
coefficient groups from the quantizer, binarizes them, prices every
context-coded bin against a two-window adaptive context model and returns each
candidate's rate to mode decision in candidate order. When mode decision
commits a winner, the winner's contexts are streamed into every context store.
The block is built for ASAP7 at 800 MHz as one top, `cuero_rdo`, and eight
hardened lane partitions, `rdo_lane`, each with four bin engines and eight
`fakeram_256x64` SRAMs (64 in all). The withdrawn 256x128 shape is replaced by
two 256x64 macros on one address, so every store keeps its capacity, its
128-bit read and its one-cycle read, and the cycle counts equal the reference
model's.

![rdo_lane routed](runs/images/rdo_lane_routed.png)

**Status: not signed off.** The lane, `rdo_lane`, is routed to GDS and
passes the whole `signoff` command (SIGNOFF PASS, run `lane_be_5`), and a
rebuild from a clean checkout by `make signoff` gave the same pass and the
same figures (run `release_1`). The top, `cuero_rdo`, was built again from
its floorplan (run `top_be_14`) with the fixes that the first top's
sign-off called for, routed to GDS with 21 router violations, and finished
with a Vt-swap ECO. Its whole `signoff` run passes the function, netlist,
crossing, clock, DRC and hold checks. Its one setup miss, 77.8 ps at SS on
the functional-mode path from `scan_in[1]` to lane 0's chain entry, was a
path that `scan_en` holds off; with that path declared false in functional
mode, every setup and hold item of the same database passes (+8.8 ps at
SS, `runs/top_fixes.rst`). It misses the slew
limit on 106 pins of long wires, the top's 2.0% share of the IR drop
(2.28% with each lane at its own sign-off's power), and the routing and
LVS checks on the router's six leftovers. `runs/top_repair.rst` has the
run and `signoff/pending` every miss with its figure. `make signoff` then
ran from a clean checkout of commit 75a3a53 (run `release_5`, 5 h 17 min):
the lane passed again with the same figures, and the top rebuilt to the
same result as `top_be_14`: SIGNOFF FAIL with 22 checks passed, failed only
on the stale pending row of `levels` (now removed), and every open item
under its pending row (`runs/release.rst`). The flow since
repairs slew after global route at a 40% margin in three rounds, holds the
test inputs' buffers beside their ports and doubles the M7 straps over the
lanes: the next top, `top_be_15`, came out of global route at -43.7 ps with
4 pins over the slew limit, against -106.2 ps and 43 for `top_be_14`, and a
floorplan probe of its grid read 1.71% of drop (`runs/top_fixes.rst`).
Routed, it left 6 router violations (21 for `top_be_14`), and the flow's
final report gives setup +21.3 ps at SS, hold -0.4 ps at FF and 5 pins
over the slew limit, 4 of them the scan outputs. No sign-off has run on
it yet.

![cuero_rdo routed, top_be_14](runs/images/cuero_rdo_routed.png)

The lane holds 64,195 cells at synthesis and 70,297 after routing, against the
plan's 26,000, so the lane (154.656 x 184.14 um) and the die
(728.176 x 410.6 um) are larger than planned.

**RTL freeze.** The RTL is frozen at commit fc5c98c, the commit that every
lane and top build since `lane_be_5` and `top_be_10` was synthesized from.
The outlines are fixed with it and do not grow: the lane at
154.656 x 184.14 um (53.0% utilization at the floorplan) and the die at
728.176 x 410.6 um. An RTL change from here needs a reason from a report, a
review or a failing test, and is recorded with it.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, lane | 1.25 ns, 40 ps setup uncertainty, 5% OCV | +74.3 ps, routed, sign-off (estimate) | lane_be_5, commit fc5c98c |
| core clock at SS 0.63 V 100 C, top | as above | +8.8 ps, routed, sign-off's slack check alone (estimate), with the functional false path from `scan_in[3:0]`; -77.8 ps in the whole run before it | top_be_14 scan constraint; top_be_14, commit 894720d |
| hold at FF, lane | met, 8 ps uncertainty | +6.5 ps, routed, sign-off (estimate) | lane_be_5, commit fc5c98c |
| hold at FF, top | met, 8 ps uncertainty | met in both modes, routed, sign-off (estimate); +4.2 ps in the flow's final report | top_be_14, commit 894720d |
| sustained throughput, dense workload | at least 80% of 32 bins per cycle | 97.9% | bench `workload`, commit fc5c98c |
| rate latency, no earlier candidate pending | at most 6 cycles | 5 cycles | bench `workload`, commit fc5c98c |
| SLVT share | at most 28% of cells at each level | lane 7.2%, top 12.3% (both routed) | lane_be_5, top_be_14 |
| lane starting utilization | 53% | 53.0% at floorplan, 56.2% routed | lane_be_5 |
| top channels and spine | at most 12 um | 11.664 um channels (27 sites), 11.976 um spine between the lane rows | `checks/outline.tcl` on top_be_14 |
| withdrawn SRAM shape | in no netlist | none in the lane or top netlist | `flow/macros/check_withdrawn.py` |
| static IR drop | 3% per rail, 1.0% lane, 2.0% top | lane 0.54% at the top's strap landings; top 2.28% on VSS and 2.27% on VDD with each lane at 54.2 mW (sign-off, 453.1 mW at TT): not met | lane_be_5, top_be_14 |
| sign-off, `rdo_lane` | SIGNOFF PASS | SIGNOFF PASS (`runs/signoff.csv`) | lane_be_5, commit fc5c98c |
| sign-off, `cuero_rdo` | SIGNOFF PASS | not passed: SIGNOFF FAIL, 22 checks passed, see `signoff/pending` | release_5, commit 75a3a53 (as top_be_14) |

Figures that rest on the SRAM's timing view are estimates, because its
Liberty is typical-only (sign-off derates it by 10%). The run names refer to
the run table in `runs/README.rst`.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, model checking |
| `rtl/` | SystemVerilog, one module per file |
| `tests/` | self-checking testbench, generated cases, model tests, landing checks |
| `model/` | Python reference model, case generator, Murphi models |
| `flow/` | constraints by mode and the OpenROAD-flow-scripts hooks of both levels |
| `checks/` | the project's own sign-off scripts: four-state, scan shift, flat timing, Vt mix, outline |
| `signoff/`, `designs/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, sign-off figures, layout pictures |

## Use

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs a level off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and Python 3.11. `make model` also needs Debian's
`rumur`.

| Command | Work |
|---|---|
| `make check` | the landing checks (the test command that CI runs) |
| `make bench` | lock, design and testbench through `signoff` |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make model` | model-check the set-operation protocol and the store port (not in CI) |
| `make backend backend-views lane-handoff` | the lane from RTL to GDS, and its hand-off views |
| `make backend-signoff` | the whole `signoff` run on the routed lane |
| `make top-place top-backend top-views` | the top from RTL to GDS on the lane's views, and its hand-off views |
| `make top-signoff` | the whole `signoff` run on the routed top |
| `make handoff` | both levels' hand-off views (GDS, LEF, netlist, Liberty and SPEF for each corner, constraints for each mode) with a manifest of each, `HANDOFF_LANE_RUN` and `HANDOFF_TOP_RUN` naming the runs |
| `make checks` | the project's own sign-off scripts on both final levels |
| `make check-bad-inputs` | each own script on an input that it must fail, and the testbenches on theirs |
| `make check-bench-bad-inputs` | the testbenches alone on their bad inputs: test controls that change too soon, and a chain head planted to take `scan_in` in functional mode |
| `make signoff` | every level rebuilt from nothing to GDS, both `signoff` runs and the own scripts, the lane's sign-off beside the top's build and the scripts beside the top's sign-off (hours, outside CI; `SIGNOFF_LANE_CORES`, `SIGNOFF_TOP_CORES` and `FLOW_THREADS` set the cores) |

`make check` runs the model tests, `signoff run signoff/cuero_rdo.toml --only
lock,design,bench,mutants,coverage`, the testbenches on their bad inputs,
the lane through global placement with
its constraint, macro and supply checks, the floorplan and scan target check,
and `signoff run --early` at both levels. It ends with a line
`N passed, N failed`.

The hand-off views land in `build/rdo_lane_be/views` (GDS, LEF, Liberty for
the slow, typical and fast corners, each written in an OpenROAD session of its
own, netlist, SPEF and SDC) and `build/cuero_rdo/views`.
