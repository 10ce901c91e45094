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
128-bit read and its one-cycle read.

![rdo_lane after placement](runs/images/rdo_lane_placed.png)

**Status: not signed off.** RTL, testbench, reference model and Murphi models
are complete at full size, and both levels are placed on their floorplans.
The lane meets setup at SS after placement; the top misses it by 1.34 ns on
the commit command path into the dispatcher, which needs a register in the
RTL. No level has been routed in the landed flow or run through the whole
`signoff` command, so every layout check is open. The open items are listed in
`signoff/pending` and in `runs/`.

The lane holds about 63,600 cells at synthesis against the plan's 26,000, so
the lane (154.7 x 184.1 um) and the die (729.5 x 410.6 um) are larger than
planned. The outlines are not frozen.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, lane | 1.25 ns, 40 ps setup uncertainty, 5% OCV | +114.5 ps after placement, ideal clocks (estimate) | lane 6, commit ce01265 |
| core clock at SS 0.63 V 100 C, top | as above | -1,339.3 ps after placement (estimate): not met | top 8, commit ce01265 |
| hold at FF, lane | met, 8 ps uncertainty | -15.0 ps before the clock tree (SRAM write data) | lane 6, commit ce01265 |
| sustained throughput, dense workload | at least 80% of 32 bins per cycle | 98.1% | bench `workload`, commit 1e8c304 |
| rate latency, no earlier candidate pending | at most 6 cycles | 5 cycles | bench `workload`, commit 1e8c304 |
| SLVT share | at most 28% of cells at each level | lane 7.2%, top 12.3% | lane 6, top 8 |
| lane starting utilization | 53% | 53.0% at floorplan | lane 6 |
| top channels and spine | at most 12 um | 12.096 um channels (site grid), 12 um spine | top 8 |
| withdrawn SRAM shape | in no netlist | none in the lane or top synthesized netlist | `flow/macros/check_withdrawn.py` in `make check` |
| static IR drop | 3% per rail, 1.0% lane, 2.0% top | not run | |
| sign-off | SIGNOFF PASS at both levels | not run in full; `--only lock,design,bench` and `--early` at both levels pass; mutants 25 of 30 (open) | `make check` |

Figures that rest on the SRAM's timing view are estimates, because its
Liberty is typical-only (sign-off derates it by 10%).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, model checking |
| `rtl/` | SystemVerilog, one module per file |
| `tests/` | self-checking testbench, generated cases, model tests, landing checks |
| `model/` | Python reference model, case generator, Murphi models |
| `flow/` | constraints by mode and the OpenROAD-flow-scripts hooks of both levels |
| `signoff/`, `designs/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout pictures |

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator and Python 3.11.
`make model` also needs Debian's `rumur`.

| Command | Work |
|---|---|
| `make check` | the landing checks (the test command that CI runs) |
| `make bench` | lock, design and testbench through `signoff` |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make model` | model-check the set-operation protocol and the store port (not in CI) |
| `make lane-place`, `make lane-checks` | the lane through placement, and its floorplan checks |
| `make top-floorplan` | the top around eight lane abstracts |

`make check` runs the model tests, `signoff run signoff/cuero_rdo.toml --only
lock,design,bench,mutants`, the lane through global placement with its
constraint, macro and supply checks, the floorplan and scan target check, and
`signoff run --early` at both levels. It ends with a line `N passed, N failed`.
