Top fixes after top_be_14
=========================

Runs that judged fixes for the misses of top_be_14's whole sign-off (top
repair record) on that run's own databases, without building the top
again. Each ran on 3 or 4 cores beside the release run ``release_5``.

Scan inputs in functional mode (top_be_14 scan constraint)
-----------------------------------------------------------

top_be_14 missed setup at SS in ``func`` only on ``scan_in[1]`` and
``scan_in[2]`` into lane 0's scan inputs (-77.8 ps). In ``func``,
``scan_en`` is held low by case analysis, so every chain head takes its
functional data and a scan input reaches no state. The top's own chain
heads see that case, but the lanes' timing views keep their scan arcs for
``shift`` mode and cannot, so the top timed ``scan_in[3:0]`` into lane 0
against the functional budget of half a period.

The functional constraints now declare the paths from ``scan_in[3:0]``
false, with the reason above them. ``scan_in[4]`` and ``scan_in[5]`` enter
the top's own chains and stay timed: a false path from all six removed the
bound of the crossing from ``scan_in[5]`` into the ``aclk`` chain, and
``constrained`` failed on it (run ``top_be_14 scan constraint, first``).
The flow's own constraints keep every scan input timed, so that the shift
paths still get repair. Shift mode times the scan inputs to the 2.0 ns test
budget, as before.

The testbench now drives ``scan_in`` with a random value at every falling
clock edge while ``scan_en`` is low, which is every cycle of every test, and
its scoreboard checks every output against the reference model as before.
That is the assertion behind the false path. Whether it fails on a netlist
in which a scan input does reach functional state was not tried.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - bench, RTL
     - ``signoff run --only lock,design,bench`` with the new testbench
     - 14 of 14 bench items pass
   * - top_be_14 scan constraint, first
     - ``--only gatesim,slack,exceptions,constrained,sdc`` on top_be_14's
       final database, false path from all six scan inputs
     - gatesim 20 of 20 pass on the layout netlists with the random scan
       inputs; slack passes all 30 timing items; constrained fails on the
       ``scan_in[5]`` crossing (above)
   * - top_be_14 scan constraint
     - ``--only slack,exceptions,constrained`` on the same database, false
       path from ``scan_in[3:0]``
     - every timing item passes in both modes and at every corner: setup
       +8.8 ps at SS in ``func`` (``g_lane[7].u_lane/scan_out[1]`` to
       ``scan_out[1]``), +20.9 ps to a register (``scan_in[5]`` into the
       ``aclk`` chain), hold +4.1 ps at FF; constrained 19 of 19 and
       exceptions 3 of 3 pass

Both runs failed only on the pending row for slack, which is removed.
These are partial runs (``--only``), so they are no sign-off, and their
figures rest on the SRAM's typical-only view and are estimates.

IR drop at the lanes (top_be_14 floorplan IR probe)
---------------------------------------------------

With each lane counted at its own sign-off's 54.2 mW, top_be_14's drop
was 2.27% on VDD and 2.28% on VSS, at lane 1's middle, against the top's
2.0%. The lanes' current enters through their 35 horizontal M6 supply pins
each, which the top's M7 straps cross every 10.8 um.

A probe (not committed) built the top's grid on top_be_14's floorplan with
its lanes only, gave each lane 54.2 mW, and solved VDD with OpenROAD's
``analyze_power_grid``, the M9 straps as sources and the layer resistances
that sign-off's IR check uses. It read the same 2.27% (15.9 mV) as
sign-off on the finished top, so the drop lies almost wholly in the grid
above the lanes:

.. list-table::
   :header-rows: 1

   * - Grid over the lanes
     - Worst VDD drop
   * - M7 straps every 10.8 um (top_be_14)
     - 2.27%, 15.9 mV
   * - M7 straps every 10.8 um, twice as wide
     - 2.06%
   * - M8 straps twice as dense over the lanes
     - 2.27%
   * - M7 straps every 5.4 um from an offset of 20.0 um
     - 1.72%, but pdngen dropped the 16 straps that met the SRAM columns'
   * - M7 straps every 5.4 um from an offset of 19.0 um
     - 1.71%, 12.0 mV; no strap dropped, no VDD strap over a VSS strap

The vias from the M7 straps down to the lanes' M6 pins carry the drop, so
more crossings help and more M8 does not. The lane grid now has M7 straps
every 5.4 um from 19.0 um (``flow/top/pdn.tcl``). M7 carried 4% of the
top's routing demand at top_be_14's global route. The probe left out the
top's own cells (19 mW of the 453 mW) and VSS, whose drop sign-off found
0.01 points higher; only sign-off on a top built with the new grid decides
the item.

Slew at global route (top_be_14 slew probes)
--------------------------------------------

top_be_14 left 43 pins over the 320 ps slew limit at SS at global route,
after its one repair round, and 106 once routed. The worst were wire and
port buffers fed across a lane row: the lanes block M1 to M6 and the
channels hold no cells, so the routes from the south strip to the spine run
about 190 um of M3 (36 ohm/um) up a channel, and some routes along the
strips about 150 um of M2 (46 ohm/um). Repair placed those buffers on the
wires' placement estimate, and the route that followed took the lower
layers.

Probes (not committed) read top_be_14's global-routed database, routed it
again as the flow does, repaired slew alone on the global route's
parasitics, legalized and routed again, on 3 cores each. Setup is the flow
constraints' worst slack at SS, where ``scan_in`` is still timed:

.. list-table::
   :header-rows: 1

   * - Probe
     - Pins over 320 ps
     - Worst setup ps
   * - routed again, no repair
     - 48
     - -67.1
   * - M2 and M3 reserved in the channels, no repair
     - 34
     - -100.0
   * - one slew round, 20% margin
     - 22
     - -104.1
   * - two slew rounds, 20% margin
     - 12
     - -154.5 (the ``cr_valid`` registers)
   * - two slew rounds, 40% margin
     - 5 after one round 10
     - -18.9 (-33.4 after one)

Reserving the channels' lower layers moved those routes up but cost
33 ps elsewhere, and was dropped. At a 40% margin each round repaired
most of what the route left, and setup improved with it, since the slow
nets lay on the worst paths; at 20% each route undid much of the round's
work. The repair rounds after global route now take a 40% slew margin
(``TOP_GRT_SLEW_MARGIN``), and there are three of them, each also repairing
setup and hold as before.

The port buffers of the test inputs were free, since no unit sits on the
south edge, and top_be_14 placed ``scan_in``'s in the spine, 190 um from its
port. They now join the south strip's region beside their ports. The scan
outputs' buffers stay free: placed in the south strip in a first try
(top_be_15, first placement), they left the lanes' scan drivers to drive the
whole distance, and the scan outputs' setup at placement fell from -98 to
-687 ps.

top_be_15 to global route
-------------------------

The top from synthesis to global route with the fixes above: the lane
grid's M7 straps at 5.4 um, the test inputs' buffers in the south strip, and
three repair rounds after global route at a 40% slew margin. It ran with 8
OpenROAD threads pinned to 4 cores, beside ``release_5``, so its results
equal a run on 8 cores; it was not routed in this session, since two top
detailed routes (35 GB each at their peak) do not fit the machine together.

.. list-table::
   :header-rows: 1

   * - Stage
     - top_be_14
     - top_be_15
   * - placement, worst setup at SS (``scan_out[5]``)
     - -98.0 ps
     - -95.1 ps
   * - global route before repair
     - -181.8 ps
     - -135.6 ps, 163 pins over the slew limit
   * - after the repair rounds
     - -106.2 ps, 43 pins over the slew limit (one round)
     - -43.7 ps, 4 pins (three rounds: -95.0 and 13, -94.5 and 9 at the
       starts of rounds 2 and 3); hold +10.0 ps
   * - overflow, the final congestion report's total
     - 325, 320 of them on M6
     - 393, 391 of them on M6
   * - floorplan IR probe (above), VDD
     - 2.27%
     - 1.71%, 12.0 mV

These setup figures use the flow's constraints, which still time the scan
inputs. top_be_15's worst paths after repair end at
``g_row[1].level[183]``'s scan input (-43.7 ps), the ``aclk`` chain's
``init_word[24]`` (-28.3 ps) and ``cr_valid[3]`` (-23.7 ps). The detailed
router now has 19 iterations (0 to 18) in place of 15, since top_be_14's
last iteration still took its violations from 50 to 21; top_be_15 has not
been routed to show what that gains.

top_be_15 routed
----------------

top_be_15's detailed route started once ``release_5``'s had ended, with 8
threads on 8 cores beside that run's sign-off, and took 1 h 58 min. It
ended after iteration 18 with 6 violations (10 after iterations 14 to 16,
17 after 17), against top_be_14's 21. The swap ECO took setup at SS from
-7.0 to +27.7 ps with 38 swaps. The flow's final report, on the flow's
constraints and one SPEF for each corner, gave:

- setup +21.3 ps at SS, no setup endpoint under zero;
- hold -0.4 ps at FF, 9 endpoints and -0.7 ps in all;
- 5 pins over the slew limit: ``scan_out[0]`` to ``scan_out[3]`` (401 to
  511 ps, the scan outputs' wires down a channel to the south edge) and
  ``u_dispatch/wire5922/A`` (329 ps), against 106 for top_be_14 at
  sign-off.

top_be_15 sign-off
------------------

The whole ``signoff run signoff/cuero_rdo.toml`` on top_be_15 (7 jobs,
78 min, most of it DRC) ended SIGNOFF FAIL with 21 checks passed. Its
verdict, against top_be_14's in ``release_5``:

.. list-table::
   :header-rows: 1

   * - Item
     - top_be_14
     - top_be_15
   * - setup at SS
     - -77.8 ps (``scan_in``, now a false path)
     - +25.7 ps
   * - hold at FF
     - met
     - -0.4 ps on 3 endpoints in each mode
   * - slew over 320 ps
     - 106 pins at SS
     - 5 pins at every corner (``scan_out[0]`` 511 ps at SS)
   * - IR drop, VDD and VSS
     - 2.27% and 2.28%
     - 1.71% and 1.64% (passes; the lanes at 54.2 mW each)
   * - router markers and LVS shorts
     - 6 and 1
     - 6 and 2
   * - crossings
     - passed
     - failed: the false path made ``scan_in[3:0]`` asynchronous

The IR drop met the top's 2.0% share with the 5.4 um M7 straps, exactly as
the floorplan probe read on VDD, and its pending row is removed.

``crossings`` failed because a port with a false path counts as
asynchronous. The configuration now lists the four scan inputs into the
lanes as a static crossing in functional mode, with the reason that
``scan_en`` holds every chain head on its functional data; a run of
``--only crossings`` on the same database then passed 3 of 3 items.

The three hold misses run from ``u_collect/input_word[1][23]`` and its
neighbours' QN through an RVT inverter to a lane queue entry. The swap ECO
had nothing to slow, since it skipped the launching register and the
inverter has no slower flavour. It now slows the register where no other
cell on the path can. Run again on top_be_15's routed database, with each
extraction in a session of its own, it made the same 38 setup swaps and 2
register swaps, for +27.7 ps setup at SS and +1.3 ps hold at FF in its own
timing (the flow's constraints). Sign-off has not judged that database.

Each of the six router markers lies on M3 inside a column of via stacks
under a strip strap pair: at the west die edge (x = 4.2 to 4.9 um), under
the AXI block's strap (x = 317.4 um) and in the east strip (x = 684.6 um).
pdngen built each M2 to M7 stack from seven-cut arrays, so the M3 and M4
landings were 0.5 um wide on every rail, every 0.27 um, and closed about
14 M3 tracks under each strap; the cells under the columns had their pins
there. The stacks' single V5 cut carries the current in any case, so the
stacks now take two cuts a layer. In a pdngen run on the floorplan the
landings came out 0.11 to 0.12 um wide.

The scan outputs' five slew pins are the wires from their port buffers in
the spine down the middle channel to the south edge, 185 um with no row for
a repeater. The flow now launches each one from the spine through a
BUFx12f, fixes a BUFx12f repeater halfway down the channel in four rows
kept for it, and places the port buffers in a region under the test ports.
At placement (top_be_16):

.. list-table::
   :header-rows: 1

   * - Try
     - ``scan_out[0]`` setup at placement
   * - top_be_15 (port buffers free)
     - -95.1 ps worst path (``scan_out[5]``); slew missed after routing
   * - launch buffer only, port buffers in the south broadcast region
     - -780.7 ps: the region is the strip's west end, 330 um from the ports
   * - launch buffer and channel repeater, same region
     - -688.4 ps
   * - launch buffer, channel repeater, port buffers under their ports
     - -67.3 ps (``scan_out[5]`` -127.5 ps)

top_be_16 to global route
-------------------------

top_be_16 is top_be_15's synthesis and floorplan with the two-cut stacks
under the strip straps, the scan outputs' launch buffers and channel
repeaters, and the test ports' region, built with 8 threads on 5 cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - top_be_15
     - top_be_16
   * - placement, worst setup at SS
     - -95.1 ps (``scan_out[5]``)
     - -127.5 ps (``scan_out[5]``), ``scan_out[0]`` -67.3 ps
   * - after the tree, worst setup at SS
     - not recorded
     - -67.9 ps, hold +9.6 ps at FF
   * - global route, start of the first repair round
     - -135.6 ps, 163 pins over the slew limit
     - -65.5 ps, 188 pins
   * - after three repair rounds
     - -43.7 ps, 4 pins, hold +10.0 ps
     - -6.1 ps, 2 pins, hold +8.8 ps

The setup figures use the flow's constraints, which still time the scan
inputs.

top_be_16 routed
----------------

The detailed router ended with 0 violations after iteration 14, in
1 h 11 min with 10 threads, against top_be_15's 6 after iteration 18 in
1 h 58 min. Its violation counts by iteration:

.. code-block:: text

   20707 4623 3719 649 374 244 188 150 76 31 12 7 5 5 0

The swap ECO's setup and hold passes found no endpoint to repair, so it
made no swap. On its own extraction and the flow's constraints it read:

.. list-table::
   :header-rows: 1

   * - Item
     - top_be_15 after its ECO
     - top_be_16
   * - setup at SS
     - +27.7 ps
     - +13.4 ps
   * - hold at FF
     - +1.3 ps (after the register swaps)
     - +4.2 ps
   * - router violations
     - 6
     - 0
   * - cells, logic area
     - 8,498 um2 (sign-off)
     - 49,200 cells, 8,440.5 um2, 12.2% SLVT

A first sign-off run on top_be_16 passed the slack and LVS checks, but
read the eight launch and repeater nets of the scan outputs as nets without
parasitics: they had taken their buffers' names, and a netlist or a SPEF
name map holds nets and instances in one name space. The final stage now
renames any net that shares an instance's name and writes the netlist and
the extraction again, and new nets get names of their own. That run was
stopped, the eight nets of top_be_16's final database were renamed by the
same step, and sign-off ran again.

Own scripts on top_be_16
------------------------

``make checks`` on top_be_16's final netlist and SPEF, with the routed lane
of lane_be_5, passed every script:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - four_state
     - PASS
   * - scan_shift
     - PASS: chains 0 to 3 with 23,632, 23,632, 23,624 and 23,624 flops
       through the eight lanes, chain 4 with 7,909 (out inverted) and chain
       5 with 116, each pattern out after its length
   * - flat_timing
     - PASS: setup +13.4 ps at SS and hold +4.2 ps at FF in func, hold
       +4.3 ps at FF in shift; 0 drivers without parasitics, 2,709 clock
       tree dummy loads and 2 unread inputs set aside
   * - vt_mix
     - PASS
   * - outline
     - PASS

flat_timing read both levels' parasitics joined at the lane pins. Its
pending row is removed.

The routed ECO mode
-------------------

The routed ECO (``TOP_ECO_MODE=route``) was tried on top_be_15's routed
database with 6 threads, beside top_be_16's route and sign-off. It read the
SPEF of a session of its own, repaired 22 slew nets with 17 buffers and 57
hold endpoints with 31 hold buffers, legalized only the new and resized
cells (50 cells new, resized or moved) and unrouted their 100 nets.

- The detailed router read every net's wires but still worked over the
  whole die in its first iteration, at about the pace of a full route's,
  with 89 violations at 10% of it.
- It stopped halfway on DRT-1231, a pin without an access point: first an
  untouched flop's SE pin, then two lane pins. The stage now unroutes the
  net of each named pin and routes again. The third attempt passed the
  first iteration with 3,170 violations.
- The third attempt was then killed for memory in the router's second
  iteration, beside the sign-off and the own scripts.

So the routed mode has not yet finished on a top, and it is not part of the
build: ``top-eco`` stays in swap mode, and the three slew pins stay open.

Hand-off views of top_be_16
---------------------------

``make top-views`` on top_be_16 wrote the top's LEF, the three Liberty
views (one OpenROAD session each, from constraints without the clock port's
driving cell), the GDS, the netlist and the SPEF, and ``flow/handoff.py``
then listed both levels' views with lane_be_5's: 11 views a level, each
with its size and checksum, and the constraints of both modes. Each corner's
SPEF is the one extraction. ``make handoff`` itself was not run end to end:
its lane step would rebuild the lane, since a comment in the lane's flow
constraints changed after lane_be_5.

top_be_16 sign-off
------------------

The whole ``signoff run signoff/cuero_rdo.toml`` on top_be_16, with the
eight nets renamed, ended SIGNOFF FAIL with 26 checks passed (8 jobs,
84 min, 64 min of it DRC). The excerpt is in ``runs/excerpts``.

.. list-table::
   :header-rows: 1

   * - Item
     - top_be_15
     - top_be_16
   * - setup at SS
     - +25.7 ps
     - +3.8 ps
   * - hold at FF
     - -0.4 ps, 3 endpoints
     - +4.2 ps
   * - slew over 320 ps
     - 5 pins at every corner
     - 3 pins at SS, 1 at TT and FF
   * - IR drop, VDD and VSS
     - 1.71% and 1.64%
     - 1.71% and 1.64%
   * - routing, LVS, DRC
     - 6 markers, 2 shorts, DRC passes
     - all pass
   * - power at TT (estimate)
     - 453.83 mW
     - 451.16 mW

The open items are the three slew pins (``signoff/pending``) and
``record``. ``levels`` failed because this run read the lane from another
build folder, with no run of the lane's own beside it; ``make signoff``
runs both in one folder, as in ``release_5``. The worst setup path at SS
in func now runs from lane 7's last scan flop to ``scan_out[0]`` (+3.8 ps),
through the launch buffer, the spine's wire buffers and the channel
repeater, against the port's 625 ps output delay.

Slew pins of top_be_16 (diagnosis)
----------------------------------

Sign-off read three pins over 320 ps at SS. Each is the input of a repair
buffer at the end of a long hop, read from top_be_16's final database and
its SS extraction:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew at SS
     - Driver, load and wire
   * - ``u_axi_regs/wire5251/A``
     - 414 ps
     - from (29.3, 331.3) in the west strip to (178.3, 397.2) in the north
       strip, 4.3 kohm and 54 fF
   * - ``wire6959/A``
     - 331 ps
     - from the spine at (353.4, 207.4) up the channel between lanes 5 and
       6 to (329.3, 396.9), 2.9 kohm and 56 fF
   * - ``u_axi_regs/wire5540/A``
     - 324 ps
     - from (546.2, 399.4) in the north strip to (688.6, 381.8) in the
       east strip

A list of every top net whose driver lies more than 100 um from a load
gave 2,188 such pairs, among them nine parallel hops of 212 to 218 um from
the west strip round the north-west corner, and about 30 hops of 190 um up
a channel. Repair places a wire buffer on the straight line between its
pins, which here runs over a lane. The legalizer then takes it to the
nearest free site. For the corner hops that was beside the driver in the
west strip, not at the corner, and for the channel hops it was one end of
the channel, which holds no rows. Another repair round meets the same
legalization, so the hop stays.

The fix has two parts. Each lane row keeps eight channel rows at its middle
as repeater islands (``blockages.tcl``), blocked through placement and the
tree so that no other cell lands there, and opened before the repair after
global route (``islands.tcl``). In each repair round, every cell that
repair leaves off the rows goes to the row point with the least longest
Manhattan distance to the other pins of its nets, and the legalizer moves it
only from there. The repair gets up to five rounds, and stops early once
setup and slew are met.

The swap ECO had a fault of its own. It passed its margin and room in
seconds to calls that take ps, so its margin was zero and every room check
passed: on top_be_16 its hold pass saw no endpoint under 5 ps, although the
worst stood at +4.2 ps. With the units in ps, the same pass on top_be_16's
routed database and extraction found 4 endpoints and swapped 4 cells to
slower flavours, which took the worst hold at FF from +4.2 ps to +5.0 ps
with setup unchanged at +13.4 ps (a trial run; the database was not
written).

top_be_17 to global route
-------------------------

top_be_17 is top_be_16's synthesis and floorplan with the repeater islands
and the placement off the lanes, built to global route with 4 threads. The
islands took 68 cells: the 4 scan repeaters, 23 BUFx16f and 41 BUFx6f
repair buffers, in all six channels.

.. list-table::
   :header-rows: 1

   * - Stage
     - top_be_16
     - top_be_17
   * - placement, worst setup at SS
     - -127.5 ps
     - -130.3 ps
   * - after the tree, worst setup at SS
     - -67.9 ps
     - -67.6 ps, hold +9.8 ps at FF
   * - global route, start of round 1
     - -65.5 ps, 188 pins over the slew limit
     - -142.2 ps, 185 pins
   * - start of rounds 2 and 3
     - -17.4 ps and 14 pins, +11.7 ps and 5 pins (three rounds in all)
     - -31.1 ps and 3 pins, -33.5 ps and 1 pin
   * - start of rounds 4 and 5
     - none
     - -11.2 ps and 1 pin, -32.9 ps and 2 pins
   * - after the last round
     - -6.1 ps, 2 pins, hold +8.8 ps
     - +3.5 ps, 1 pin, hold +6.1 ps

Cells moved off the lanes in each round: 439 (23.6 um on average), 34, 26,
20 and 18. Setup swung between rounds by up to 22 ps while slew stayed at
one to three pins. The worst paths of the rounds were not compared.
top_be_17 was not routed: the same flow builds the top in the release run.

Testbench on the layout netlists
--------------------------------

The project's testbench, with its cycle comparisons against the model's
transfer lines, ran on top_be_16's final netlist with each of the eight
lanes as lane_be_5's final netlist (``checks/netlist_bench.py``). The cells
are the kit's RVT Liberty functions read through Yosys, at zero delay, with
the project's clock gate model and the testbench's own SRAM model. Every
flop starts at a random value (seed 1) until the case's resets set it.
``scan_en`` and ``test_mode`` stay low. Each case ran twice, once with
``scan_in`` held at 0 and once with the testbench's random value at every
falling edge.

Every case of the RTL bench ran, because the longest (handshake) took 16 s
on the netlists. All 22 runs passed, with every transfer at the model's
cycle and no listed miss:

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
     - Transfers at the model's cycle
     - Result, ``scan_in`` at 0 and random
   * - workload
     - 1,180
     - 1,145
     - PASS, PASS
   * - backpressure
     - 6,706
     - 1,450
     - PASS, PASS
   * - review
     - 5,552
     - 904
     - PASS, PASS
   * - second
     - 11,522
     - 2,561
     - PASS, PASS
   * - axi
     - 1,608
     - 313
     - PASS, PASS
   * - resets
     - 2,700
     - 457
     - PASS, PASS
   * - handshake
     - 20,506
     - 2,809
     - PASS, PASS
   * - replay
     - 2,088
     - 394
     - PASS, PASS
   * - rules
     - 10,812
     - 1,721
     - PASS, PASS
   * - order
     - 4,158
     - 2,946
     - PASS, PASS
   * - edges
     - 12,812
     - 2,044
     - PASS, PASS

The build took 353 s in Verilator and 134 s for the C++ on 4 threads, and
the 22 runs about 2 min. The peak was 6.3 GB, in Verilator.

The script was seen failing on two bad inputs, each built from the same
netlists:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Verdict
   * - lane 3's ``lrate_valid`` cut from the top and held at 0
       (``--tie 'g_lane[3].u_lane/lrate_valid' --test workload``)
     - FAIL, ``ERROR watchdog: no verdict after 3000 cycles, case line 285:
       W rates 33``
   * - transfer 3 of ``aw`` in axi moved from cycle 143 to 144
       (``--shift axi:aw:3 --test axi``)
     - FAIL, ``aw transfer 3 at cycle 143, the model gives 144``

The runs say nothing about timing, since the cells have no delay, nor about
X propagation, since Verilator is two-state. Other seeds, the all-ones start
and shift mode were not run. The random ``scan_in`` runs show that these
netlists ignore ``scan_in`` in functional mode. A netlist in which a scan
input does reach functional state still has not been tried.

The top of release_6
--------------------

``make signoff`` in release_6 built the top with the flow of top_be_17 and
the ECO's units in ps (commit 9095a4b). Its placement, tree and global
route equal top_be_17's figure for figure (-130.3 ps placed, -67.6 ps after
the tree, +3.5 ps and one slew pin after the five rounds), so at a fixed
flow those stages repeat at 4 and at 8 threads. The detailed router ended
with 0 violations after iteration 12:

.. code-block:: text

   20334 5064 3606 939 323 223 155 80 31 7 6 6 0

The swap ECO, now with its margin in ps, found 26 hold endpoints under
5 ps at FF and swapped 11 cells to slower flavours: hold at FF went from
+1.7 ps to +5.0 ps, with setup at SS unchanged at +5.7 ps on its own
extraction. Its slew report named two pins over 320 ps at SS:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew at SS
     - Cause
   * - ``g_lane[0].u_lane/scan_in[1]``
     - 524 ps
     - the port buffer of ``scan_in[1]`` drives the lane pin through 446 um
       of wire, along the south strip, up the channel between lanes 0 and
       1 and along the spine, without a repeater
   * - ``u_axi_regs/wire5785/A``
     - 328 ps
     - a hop of 159 um from the east strip round the north-east corner, the
       same net as top_be_16's ``wire5540``

After the tree the lane pin was driven by a wire buffer at the foot of the
channel. After global route the port buffer drove it directly, so repair
had removed the whole buffer chain. Setup repair can remove buffers, and
each round runs it after the slew repair, so a removal in the last round
stands. The repair
after global route now keeps every buffer (``repair_timing
-skip_buffer_removal``). The corner hop was placed on a row by repair
itself, so the off-lane placement never moved it.

top_be_18 to global route
-------------------------

top_be_18 is top_be_17's tree (equal to release_6's) routed globally again
with the repair keeping its buffers (commit 640f854), on 4 threads beside
release_6's sign-off. Its rounds:

.. list-table::
   :header-rows: 1

   * - Start of round
     - Worst setup at SS
     - Pins over the slew limit
   * - 1
     - -142.2 ps
     - 185
   * - 2
     - -31.1 ps
     - 3
   * - 3
     - -48.6 ps
     - 0
   * - 4
     - -15.8 ps
     - 3
   * - 5
     - +4.3 ps
     - 0

The fifth round found setup met and no slew pin, so it repaired nothing:
global route ended at +4.3 ps, hold +4.7 ps at FF and 0 pins, against
top_be_17's +3.5 ps and 1 pin. top_be_18 was not routed or signed off.
Whether the corner hop of release_6 (``wire5785``) stays under the limit
after detailed routing is not known from global route, where it was not
over.

Flat timing of release_6 (diagnosis)
------------------------------------

``checks/flat_timing.py`` failed release_6 at -16.1 ps (func, SS) from
``scan_in[4]`` to the dispatcher's chain head, where sign-off timed the
same top with the lanes' views at +32.5 ps on that path. Read from release_6's
sign-off reports (``timing/func/SS``) and from sessions of
``checks/flat_timing.tcl`` and of OpenSTA on release_6's final netlist and
sign-off SPEF, it had two causes.

1. **Port reference.** The constraints count every port budget from the
   register nearest the mean clock arrival (``at_mean_arrival``). Sign-off
   reads the top with the lanes as blocks, so that mean is over the top's
   7,909 registers (618.6 ps at SS, ``u_collect/g_order[2].entry[32]``).
   Read flat, the mean was over all 102,509 registers (665.4 ps), and the
   register chosen sat 48.6 ps later on the path, which took that much from
   every input budget. The flat check now takes the reference as sign-off
   does, from the top's own registers (commit bc8d2b7), and picks sign-off's
   register. On release_6's func SS session, ``scan_in[4]`` then passes and
   the worst path is -2.8 ps. A small top whose output budget holds only
   with the old reference is among the check's bad inputs (commit 0308135).
2. **Lane views at a slow edge.** The rest is the reset path from
   ``rst_q`` into lanes 3 and 7 (-2.8 and -2.0 ps flat, +52.4 and +53.0 ps
   with the views). The lanes' Liberty views give each input a scalar setup
   arc, written with an ideal edge at the pin. The reset net reaches lane
   3's ``rst_n`` with a 149 ps edge after ten wire buffers, and the slow
   edge slows the lane's first buffers behind the pin, which the views
   cannot show. Of the 2,944 lane input pins, 2,420 see an edge slower than
   60 ps (up to 174 ps), but only the two reset pins had less than 80 ps of
   setup slack with the views.

The swap ECO on the routed top now gives setup at the lanes' clock pins
100 ps of uncertainty, the clock's 40 ps and 60 ps for the views' scalar
arcs (commit bc8d2b7). Run on release_6's final database in swap mode
alone, it swapped 11 cells on the two reset paths, which went from -7.6 ps
to +5.7 ps against that uncertainty, about +10 ps flat by the 55 ps gap.
The swaps were not applied to release_6; the next build carries them.

.. list-table::
   :header-rows: 1

   * - Path (func, SS)
     - Sign-off, views
     - Flat, before
     - Flat, top's reference
   * - ``scan_in[4]`` to ``u_dispatch/g_skid[1].level[79]/SI``
     - +32.5 ps
     - -16.1 ps
     - +0.9 ps or more (not among the three worst)
   * - ``rst_q`` to ``g_lane[3].u_lane/reset_n``
     - +52.4 ps
     - -2.8 ps
     - -2.8 ps
   * - lane 7 to ``scan_out[0]``
     - +8.6 ps
     - +49.5 ps
     - +0.9 ps

The scan output ``scan_out[0]`` keeps only +0.9 ps flat: it starts in lane
7 behind the lane's own ``BUFx2`` output buffer, which drives 25.7 fF of top
wire with a 128 ps edge. Every top cell on it is already SLVT, so the swap
ECO cannot help it; a larger output buffer in the lane or the top's launch
buffer nearer the lane pin would.

release_7
---------

release_7 built the top from its tree on with the repair keeping its
buffers and the swap ECO of commit 03bf736 (release record). Global route
repeated top_be_18 exactly (five rounds, +4.3 ps, 0 pins), and detailed
route ended with 0 violations after 6 iterations. The ECO's lines::

    eco: setup at the 8 lane clock pins with 100 ps of uncertainty
    eco: before worst max slack at slow -63.2 ps
    eco: 31 cells swapped to faster flavours
    eco: 1 cells swapped to slower flavours
    eco: 0 drivers of pins over 300 ps swapped to faster flavours
    eco: after worst max slack at slow -22.0 ps
    eco: after worst min slack at fast 5.5 ps

Both worst setup figures are against the 100 ps at the lanes' clock pins
and come from the scan input chains into lane 0, which the flow's
constraints time in the functional mode too; sign-off's functional mode
declares ``scan_in[3:0]`` false and its shift mode has a 7 ns budget on
them. The reset paths into the lanes were swapped as in the trial on
release_6. Sign-off's electrical check then read, in both modes::

    slew/func/SS  pass  0 pins over; worst u_dispatch/wire5903/A 0.2998 ns (at most 0.32)
    slew/func/FF  pass  0 pins over; worst u_dispatch/wire5903/A 0.2886 ns (at most 0.32)

and flat timing passed at both corners in both modes.

.. list-table::
   :header-rows: 1

   * - Top
     - Pins over the slew limit at SS (sign-off)
     - Flat timing, worst setup at SS
   * - top_be_14
     - 106
     - -110.4 ps (annotation unfinished)
   * - top_be_16
     - 3
     - +13.4 ps (reference over every register)
   * - release_6
     - 2
     - -16.1 ps (reference over every register); -2.8 ps with the top's
   * - release_7
     - 0 (worst 299.8 ps)
     - +17.5 ps (lane 7 to ``scan_out[1]``), reference from the top's
       registers
