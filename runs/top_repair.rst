Top grid vias, merge placement and repair after global route
=============================================================

``top_be_11`` left three faults that the flow could fix before the top was
built again: the grid's V6 spacing errors, the router's hot spot beside the
merges of columns 1 and 2, and 180 to 300 ps of setup lost between placement
and global route on long wires. ``top_be_14`` is the top built again from
the floorplan with the fixes (commits e6df6b7 to be7f0a1, 8 threads on cores
0 to 7). Trials on ``top_be_13``'s and ``top_be_14``'s databases ran beside it
on cores 8 to 14.

Every timing figure rests on the SRAM's typical-only view and on the lane's
timing views, and is an estimate.

Grid vias
---------

pdngen's via stack from the M2 rails to the M7 straps put 1 x 8 V6 cuts 34 nm
apart, and the deck wants 45 nm (V6.S.1-2-3, 56,116 errors in ``top_be_11``).
A probe built the grid on ``top_be_13``'s tapcell database and listed the
generated vias:

.. list-table::
   :header-rows: 1

   * - Connection
     - V6 cuts
     - Cut spacing
   * - M2 to M7, no cut pitch (``top_be_11``)
     - 1 x 8
     - 34 nm
   * - M2 to M7, ``-cut_pitch {0.078 0.078}`` (now)
     - 1 x 7
     - 46 nm
   * - lane M6 pins to M7, ``-cut_pitch {0.34 0.08}`` (unchanged)
     - 3 x 2
     - 308 and 48 nm

Merges over their source data pins
----------------------------------

In ``top_be_13``'s global route 44 and 28 tracks of overflow lay at
x = 284 to 287 and 451 to 453 um in the spine. A probe of the global-routed
database found 173 buffers in 280 to 292 x 199 to 209 um, 105 of them
driven straight from a merge output (``column_cs_data``, the merged data on
its way east to the next merge). The lane's ``cs_data`` pins span 81.4 to
93.6 um of its spine edge, 10.19 um east of its middle, so column 1's pins
lie at 280.1 to 292.3 um, while its merge region was centred on the lane's
middle (266.06 to 286.04 um). The lanes' data ran west into the merge and the
merged data back east past the same pins. Columns 0 and 3, which have no
merged bus on one side, had no hot spot.

Each merge region is now centred on its lanes' source data pins, found from
the lane's LEF (``regions.tcl``; column 1 at 276.26 to 296.19 um).

.. list-table::
   :header-rows: 1

   * - Global route, 30 iterations
     - ``top_be_13``
     - ``top_be_14``
   * - gcells over capacity
     - 67, at the merges of columns 1 and 2
     - 5, at the spine's west end (x = 20 to 40 um)
   * - total overflow
     - 478 tracks (434 on M6)
     - 181 tracks (177 on M6)

Setup lost at global route
--------------------------

Placement estimates a wire on its Steiner tree, which runs straight across
the lanes, where only M7 is free for the top. ``top_be_13`` met setup after
its tree (+0.9 ps) and stood at -304.6 ps at global route, on the reset from
``rst_q`` to ``cr_valid[3]``: its wire buffers drove segments with up to
693 ps of slew. The flow had left out the stage's repair after global route,
because its incremental route had hung on the merges' overflow
(``top_be_6``).

Global route on ``top_be_13``'s tree, with nothing else changed (4 and 3
threads):

.. list-table::
   :header-rows: 1

   * - Global route option
     - WNS at SS
     - TNS at SS
     - Overflow
   * - none (``top_be_13``)
     - -304.6 ps
     - -3,426.5 ps
     - 478
   * - ``-resistance_aware``
     - -246.3 ps
     - -2,503.6 ps
     - 480
   * - ``-resistance_aware -critical_nets_percentage 10``
     - -246.3 ps
     - -2,503.6 ps
     - 480

Resistance-aware assignment is now on (``ENABLE_RESISTANCE_AWARE``); the
critical-net option changed nothing and is not used.

``top_be_14`` then ran the stage's own repair. repair_design found 287 slew
violations and inserted 339 buffers, and the incremental global route after
it ran on one thread for over 25 minutes, after taking the non-default rule
off a clock root's net (GRT-0273), and was stopped. The repair is now a hook of its own
(``post_global_route.tcl``): repair on the global route's parasitics,
legalize, and route every net again, in about ten minutes.

.. list-table::
   :header-rows: 1

   * - ``top_be_14``, SS
     - WNS
     - TNS
     - Worst hold at SS
   * - after the tree, placement estimate
     - -27.2 ps (``scan_in[4]``)
     - not read
     - +27.6 ps (+8.5 ps at FF)
   * - global route, before repair
     - -181.8 ps
     - -1,814.8 ps
     - not read
   * - after one round of repair and a second route
     - -106.2 ps
     - -631.0 ps
     - +9.5 ps

The repair saw the new buffers' wires only as placed, so a trial on a copy
(7 threads) ran three rounds: -106.2, -105.9 and -105.5 ps, with TNS -631.0, -1,032.1 and
-331.4 ps, in 26 minutes more. What is left is port paths that repair does
not buffer (``scan_in[2]`` and ``scan_in[1]`` into lane 0, ``scan_in[5]``
into the AXI block, ``scan_out[4]``) and the reset into ``cr_valid[3]``. The
flow keeps one round.

Vt swap on the routed top
-------------------------

The ECO stage's routed mode stopped on connectivity errors in
``top_be_11``'s trial. Its log shows 10,012 nets whose guides missed a pin
("pin not visited"), most of them on cells that the ECO had not touched; the
cause was not settled. The stage now has a swap mode, its default, that only
swaps cells for other Vt flavours. Every flavour has the same footprint and
pins, so the routed wires can stand.

The first version used ``repair_timing -sequence vt_swap``. It crashed on
the first swap in the global router's callback (``addDirtyNet``, signal 11)
until an incremental route was opened first. With that, it reported setup
at SS going from -300.6 to -23.2 ps on ``top_be_11`` and from -121.9 to
+21.7 ps on ``top_be_14``, but the figures were false: repair_timing's
parasitics update had removed the routed wires of every net on a swapped
cell. Sign-off found the 22 such nets of ``top_be_14`` open (``lvs``) and
without parasitics (``parasitics``), and a probe found the same 22 nets
without a wire in the ECO's database and none in the routed one. The
missing wire delay is what made the slack look met.

The swap mode now does its own passes, with no incremental route open:
setup paths at SS take faster flavours (RVT to LVT to SLVT) on every cell
whose pin keeps 15 ps of hold slack, then paths that fail hold at FF by less
than 5 ps take a slower flavour on their first cell that keeps 30 ps of
setup slack. The stage stops (FLW-0972) if any signal net has lost its
wire. On a copy of ``top_be_14``'s routed database (4 threads):

.. list-table::
   :header-rows: 1

   * - ``top_be_14`` routed, extracted
     - Before
     - After 27 swaps
   * - worst setup at SS
     - -121.9 ps
     - -75.8 ps (``scan_in[1]`` into lane 0)
   * - worst setup at FF
     - +54.3 ps
     - +70.1 ps
   * - worst hold at SS and FF
     - +20.4 and +4.6 ps
     - unchanged, no hold swap needed
   * - signal nets without a wire
     - 0
     - 0

The swap mode repairs no slew.

Routed top (top_be_14)
----------------------

``top_be_14``'s detailed route (8 threads, iterations 0 to 14, 1 h 38 min,
34.8 GB at its peak) ended with 21 violations, against 483 in
``top_be_11``. The count after each iteration was 21,965, 6,407, 5,711,
1,442, 812, 537, 388, 316, 279, 151, 83, 54, 50, 50 and 21. Of the 21, 15
are rechecks of one net and 6 are M3 shorts or spacing to a supply rail,
at the west end of the spine (x = 4 um, y = 198 um, where global route's
last overflow stood), beside the command stage (x = 674 um) and in the
east strip (x = 695 um). None lies at a merge.

The ECO stage's first swap mode (``repair_timing``) then ran on the routed
database, and the final report, views, picture and the whole sign-off
followed (cores 0 to 7, 8 threads). That sign-off was stopped in its DRC,
and the database is not kept, because it was wrong in two ways:

- 22 signal nets were open (``routing`` and ``lvs``) and had no parasitics
  (``parasitics``): the swaps had removed their wires, as above.
- The routing check found 7,153 corner spacing markers on M2 to M6
  (``top_be_11`` had none). The ECO had written the database after
  extracting it, and extraction drops the router's patches (a note of the
  routing check says so). The ECO now writes a list of its swaps, and
  ``eco_apply.tcl`` makes them on the routed database as read, in a
  session of its own.

Its other checks read the rebuilt netlist and are recorded here for that:
``structure``, ``equiv``, ``rtl``, ``gatesim`` and ``constrained`` passed
apart from their pending rows from ``top_be_11``, which the rebuild's fixed
drop buffers and the allowed reserved commit bits cleared. ``power`` and
``ir`` stopped on the configuration: ``macro_mw.fakeram_256x64`` named an
SRAM, which is no macro of the top's layout. Each lane now counts at its own
sign-off's power (``macro_mw.rdo_lane``).

Finished top and its whole sign-off (top_be_14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was finished again from the routed database (commit 894720d, 7
threads on cores 8 to 14): the ECO's 27 swaps applied to the routed
database, fill, the final report, GDS, views and picture
(``images/cuero_rdo_routed.png``). The final report gave setup -71.8 ps at
SS and hold +4.2 ps at FF on the flow's constraints, and the flow's own IR
analysis 10.8 mV on VDD and 12.7 mV on VSS. ``make top-signoff`` (-j 7,
76 minutes) then ran every check and ended ``SIGNOFF FAIL cuero_rdo``: 15
passed, and the rest failed on stale pending rows or stayed open:

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
   * - size, design, bench, coverage, mutants, placement, crossings, grid,
       macros, parasitics, corners, exceptions, clocks, sdc, goals
     - pass
   * - structure, equiv, rtl, gatesim, constrained, power, drc
     - every item passed; each failed only on its stale pending row from
       ``top_be_11``, now removed
   * - slack
     - 29 of 30 items: setup at SS in func -77.8 ps, ``scan_in[1]`` and
       ``scan_in[2]`` into lane 0's chain entry (2 of 19,335 endpoints);
       every hold item passes
   * - electrical
     - 106 pins over the 320 ps slew limit at SS, 72 at TT, 60 at FF
   * - lvs
     - 1 short, through the router's M3 leftovers
   * - routing
     - 6 markers (3 shorts, 2 spacing, on M3 against supply rails)
   * - ir
     - every item passed with the lanes at their Liberty power, which is
       none; failed on its stale pending row
   * - levels, record
     - open: no run of the lane beside it in that build folder, and no
       figures recorded until a run passes
   * - drc
     - the deck ran on 614 of the die's 3,066 windows, and its
       399,473 markers all lie in 20 rules that stock blocks break too
       (``top_be_11`` had 56,116 V6 spacing errors)

With each lane counted at its own sign-off's 54.2 mW
(``macro_mw.rdo_lane``), ``signoff run --only power,ir`` gave 453.1 mW at TT
and a static drop of 2.27% on VDD and 2.28% on VSS, at lane 1's middle,
against the top's 2.0%.

The project's scripts (``make checks``) on the same top: four_state,
scan_shift (all six chains), vt_mix (top 12.3% SLVT) and outline pass.
flat_timing fails on its count of 6,588 drivers not fully annotated and on
setup -110.4 ps at SS in func (``scan_in[2]`` into lane 0); its hold is
+4.1 ps at FF in both modes.

What is left
~~~~~~~~~~~~

- The functional-mode setup miss is on scan inputs, whose wire runs over
  400 um from the south edge to lane 0's chain entry from a port that the
  flow does not buffer (``DONT_BUFFER_PORTS``).
- The slew misses are long wires that need buffers, which only a routed
  ECO can add; that mode still fails.
- The router's six leftovers sit where global route kept its last overflow
  and beside the command stage.
- The top's IR drop needs more of the grid over the lanes, whose current
  enters at their M6 pins under the top's M7 straps.

Drivers that flat timing leaves unannotated
-------------------------------------------

The flat timing script counts drivers that no SPEF annotates. A probe ran
its func session at SS on ``top_be_11`` with
``report_parasitic_annotation -report_unannotated``:

.. list-table::
   :header-rows: 1

   * - Drivers
     - Count
     - What they are
   * - unannotated
     - 2,736
     - the clock tree builder's dummy loads (``clkload*``, 448 at the top
       and 2,288 in the lanes), whose outputs have no net
   * - unannotated
     - 2
     - ``commit_cmd[0]`` and ``commit_cmd[1]``, reserved and unread
   * - partly annotated
     - 3,712
     - top drivers into lane pins (drop buffers, wire buffers, gates) and
       lane output buffers into top cells: the loads on the far side of a
       lane pin lie in the other level's SPEF

How OpenSTA times the wire beyond a lane pin in that case was not checked.
