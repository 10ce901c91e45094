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

![cuero_rdo routed, release_7](runs/images/cuero_rdo_routed.png)

**Status: release 1.0 (commit 32fb272) is signed off at both levels.**
`make signoff` in a fresh clone of commit 32fb272 with an empty build
folder (run `release_8`) rebuilt the lane and the top from RTL to GDS and
gave `SIGNOFF PASS rdo_lane` (28 passed) and `SIGNOFF PASS cuero_rdo` (29
passed), with every own script passing, flat timing included (+17.5 ps at
SS). Its figures equal the record in `runs/signoff.csv` and the table
below. The top meets setup by +26.2 ps at SS and hold by +5.5 ps at FF, has
no pin over the slew limit and 0 router violations, and passes LVS, DRC and
IR drop (1.71% and 1.64%). `signoff run --release` had passed both levels
at commit 93ccfd7 on release_7's databases, whose figures release_8
repeated. A checkout of 32fb272 rebuilds release 1.0 with `make signoff`
(`runs/release.rst`); the commits after it are release 1.1's work, below,
and main's top has not been signed off.

**Open.** Release 1.1, which recovers the hold buffers, was built by `make
signoff` from a clean checkout of commit 88edcb5 (run `release_9`,
`runs/release.rst`). Its lane is signed off: `SIGNOFF PASS rdo_lane` with
28 passed under `--release`, with 1,090 hold buffers against release 1.0's
6,719 and 64,683 cells against 70,297. Its top routed with 1,308 hold
buffers against 5,800 and 44,217 cells against 49,083, but misses setup at
SS by 63.9 ps in sign-off on one endpoint, the port `scan_out[2]`, which
lane 7's scan chain 2 drives: the scan order ended that lane chain on a
cache word 235.5 ps from the pin, and the lane's constraints do not hold
its scan outputs to what the top leaves them. The fix is in the lane and
needs another build of both levels, so release 1.1 of the top is not made
and the released top stays release 1.0. The lane's power, 53.219 mW, is
0.004 mW above release 1.0's: the removed hold buffers drew 0.075 mW, and
the clock tree drew 0.063 mW more (`runs/hold_recovery.rst`). Both stand in
`signoff/pending`, with the top's stale record and flat timing, which also
finds lane 3's `lrate_credit` at 12.7 ps in shift mode, under the lanes'
17 ps input rule. The lanes on main carry a 17 ps minimum input delay that
the top must keep (integration notes). The design review's known weaknesses
list what stays: the lanes' views give each pin a scalar arc, so only the
top's routed ECO keeps room for slow edges at the lane inputs; the scan
outputs' margin at the top rests on where each lane chain ends; and the
top's remaining hold buffers sit behind its own input ports. `make signoff`
of commit 0157d20, whose RTL and flow files equal release_9's, failed on
two other machines on two pins in `u_dispatch` over the 0.32 ns slew limit
(worst 0.3502 ns at SS) and three M6 shorts between top nets and lane 0.
The last finished layout of both levels is of commit 7004113, whose top
flow repairs slew after global route towards 20% under the limit and
routes to the detailed router's last iteration: `make signoff` from a
clean checkout (run release_12, `runs/release.rst`) gave `SIGNOFF PASS
rdo_lane` (28 passed) and `SIGNOFF FAIL cuero_rdo` (25 passed; failed:
electrical, on its stale slew row alone, now removed; open: routing, slack,
record); the top passed DRC, LVS and IR drop. That top has no pin over the slew limit (worst
0.3052 ns at SS), but its repair left the worst pin 10.8% under the limit
at global route, not 20%, so the margin rests on that route. It misses
setup at SS on 3 of 114 output endpoints (worst -37.0 ps at `scan_out[2]`,
the lane scan output above), flat timing by 43.1 ps at a lane 7 scan output, and routing on one M6
short at lane 4's west edge, where a via from an M7 track inside the lane's
edge lands on M6 past a pin's end. The top's flow on main keeps M7 off the
lanes' M6 pin edges from global route to the end of detailed route for
that short; no layout has yet been built with it, and the short stands in
`signoff/pending` with release_12's figure. Timing and power figures on the
SRAM's typical-only view are estimates.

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
| core clock at SS 0.63 V 100 C, top | as above | +26.2 ps, routed, sign-off (estimate), with the functional false path from `scan_in[3:0]`; flat timing +17.5 ps | release_7 (03bf736) and release_8 (32fb272) |
| hold at FF, lane | met, 8 ps uncertainty | +6.5 ps, routed, sign-off (estimate) | lane_be_5, commit fc5c98c |
| hold at FF, top | met, 8 ps uncertainty | +5.5 ps in both modes, routed, sign-off (estimate); flat timing +5.5 ps | release_7 (03bf736) and release_8 (32fb272) |
| sustained throughput, dense workload: full rounds of dense one-group candidates on interleaved streams, each round released or committed onto its winner's `src_set` (smaller rounds, a copying commit every round and a candidate's groups sent one after another give less) | at least 80% of 32 bins per cycle | 97.9% | bench `workload`, commit fc5c98c |
| rate latency, no earlier candidate pending | at most 6 cycles | 5 cycles | bench `workload`, commit fc5c98c |
| SLVT share | at most 28% of cells at each level | lane 7.2%, top 12.4% (both routed) | lane_be_5, release_7, release_8 |
| lane starting utilization | 53% | 53.0% at floorplan, 56.2% routed | lane_be_5 |
| top channels and spine | at most 12 um | 11.664 um channels (27 sites), 11.976 um spine between the lane rows | `checks/outline.tcl` on release_7 and release_8 |
| withdrawn SRAM shape | in no netlist | none in the lane or top netlist | `flow/macros/check_withdrawn.py` |
| static IR drop | 3% per rail, 1.0% lane, 2.0% top | lane 0.54% at the top's strap landings; top 1.71% on VDD and 1.64% on VSS with each lane at 54.2 mW (sign-off, estimate) | lane_be_5, release_7, release_8 |
| sign-off, `rdo_lane` | SIGNOFF PASS | SIGNOFF PASS, 28 passed, rebuilt from a clean checkout; also with `--release` | release_8, commit 32fb272; `--release` at commit 93ccfd7 |
| sign-off, `cuero_rdo` | SIGNOFF PASS | SIGNOFF PASS, 29 passed, rebuilt from a clean checkout; also with `--release`, 29 passed | release_8, commit 32fb272; `--release` at commit 93ccfd7 |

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
| `checks/` | the project's own sign-off scripts: four-state, scan shift, flat timing, Vt mix, outline, and the testbench on the layout netlists |
| `signoff/`, `designs/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, sign-off figures, layout pictures |

## Flow scripts

OpenROAD-flow-scripts builds both levels with the project's hooks, which each
level's `config.mk` names. The integration notes (section Flow scripts) give
each script's work in more detail.

| Stage | Lane (`flow/lane`) | Top (`flow/top`) |
|---|---|---|
| synthesis | `synth_keep.tcl`: engine hierarchy | `synth_keep.tcl`: unit hierarchy |
| floorplan | `floorplan.tcl`: SRAMs, rows and pins; `flow/scan_swap.tcl`: scan flops | `floorplan.tcl`: lanes, rows and pins; `regions.tcl`: unit regions and scan flops |
| power grid | `pdn.tcl`: rails, M5 and M6 straps | `pdn.tcl`: rails, M7 straps, M8 and M9 mesh |
| global placement | `flow/scan_stitch.tcl`: chains by location | `pre_global_place.tcl`: port buffers, reset pin registers, scan launch buffers and channel repeaters; `global_place.tcl` with `blockages.tcl`: lane blockages and repeater islands, chains |
| repair of the placement | `flow/connect_supplies.tcl`: supplies of new cells | `lane_drops.tcl`: buffers at the channel ends; `resize.tcl`, `repair.tcl` |
| clock tree | `cts.tcl`, `cts_taps.tcl`: SRAM clock taps, repair | `cts.tcl`, `clock_trunk.tcl`, `clock_balance.tcl`, `post_cts.tcl`: trunk, balance, repair |
| global route | | `pre_global_route.tcl`: layer reserves, M7 keep-outs along the lanes' M6 pin edges (`lane_pin_keepout.tcl`); `post_global_route.tcl` with `islands.tcl`: repair rounds with the islands open |
| detailed route | | `post_detail_route.tcl`: removes the M7 keep-outs |
| routed repair | | `eco.tcl`, `eco_extract.tcl`, `eco_apply.tcl`: Vt swaps on extracted wires for setup (60 ps more room at the lanes' inputs), hold and slew |
| final | `final.tcl`: timing at each corner | `pre_final.tcl`, `final.tcl`, `net_names.tcl` |
| views | `write_views.tcl`, `flow/views/lane_views.tcl`: one corner a session | `write_views.tcl` |

`flow/macros/macro_list.py` writes the SRAM paths from the installed kit and
refuses the withdrawn `fakeram_256x128`; the lane's checks show it refusing a
list that holds that shape. `flow/macros/check_withdrawn.py` fails on a
netlist that instantiates it.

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
| `make hold-buffers` | the hold buffers of the routed lane and top by class (`HOLD_LANE_ODB`, `HOLD_TOP_ODB` name other databases) |
| `make power-classes` | a level's sign-off power by class of cell, from its run's `power/instances.tsv` (`POWER_TABLE`) |
| `make check-lane-power` | the lane power that the top's sign-off counts, against the lane's own sign-off |
| `make check-bad-inputs` | each own script on an input that it must fail, and the testbenches on theirs |
| `make check-bench-bad-inputs` | the testbenches alone on their bad inputs: test controls that change too soon, a chain head planted to take `scan_in` in functional mode, and an engine choice planted to take an engine with no free input slot |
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
