Top closure: clock tree, reset wires and routing
=================================================

Two runs took the top from its placement to detailed routing in this
round, side by side on separate cores and build folders:

- ``top_be_10`` (commit 373d540, 8 threads on cores 0 to 7): the clock tree
  with the split ICGx5 gates, from ``top_be_5``'s placement, then global and
  detailed routing, the ECO stage and the final stages.
- ``top_be_11`` (commits be01c77 to 0d3b164, 7 threads on cores 8
  to 14): global placement again with the reset pin registers in the north
  strip, the clock tree with the changes below, then the same back end.

Every timing figure rests on the SRAM's typical-only view and on the lane's
timing views, and is an estimate. Figures after the clock tree use the
placement's wire estimate; figures at global route use the global routes.

Port registers and clock-pin slew after the tree
------------------------------------------------

The arrivals were read by a probe script (not committed) in one OpenROAD
session per corner, with sign-off's own arrival procedures: the mean is that
of every top register of the clock, lanes and SRAMs left out. The registers
on port paths were found by tracing every path from each input port and to
each output port. The lane's sign-off (``lane_be_5``) passed with a port
skew of 41.5 ps, so the bar at 1.25 ns is 5% of the period, 62.5 ps.

.. list-table::
   :header-rows: 1

   * - Tree
     - Port registers
     - Furthest from the mean at SS
     - Worst clock-pin slew at typical
     - Pins over 60 ps at typical
   * - ``top_be_10``: split gates in RVT
     - 662
     - rst_q -196.5 ps (on the west root's clone, beside the trunk)
     - 72.4 ps (from the tree stage trial of the same commit)
     - 1
   * - ``top_be_11`` first tree (be01c77): reset pin regions, stray
       registers chained
     - 662
     - u_dispatch/rst_pin_q +42.2 ps, rst_q +41.8 ps
     - 103.6 ps (u_collect/rst_pin_q, 100 um from its leaf buffer); 65 ps
       under RVT gate clones
     - 9
   * - ``top_be_11`` (2192a49): far registers buffered, SLVT gate clones
     - 662
     - u_collect/rst_pin_q +51.9 ps, u_dispatch/rst_pin_q +42.2 ps
     - 52.5 ps (u_collect/g_order[17].entry[26])
     - 0

Setup at SS and hold at FF after the tree's timing repair, from the flow's
own report:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Hold buffers
     - Worst path
   * - ``top_be_10``
     - -32.8 ps
     - +9.6 ps
     - 5,532
     - rst_n into u_collect/rst_pin_q, whose wire ran over the lanes and
       along the spine
   * - ``top_be_11`` first tree
     - +0.2 ps
     - +9.9 ps
     - 6,123
     -
   * - ``top_be_11``
     - +1.2 ps
     - +9.9 ps
     - 6,018
     -

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow after 30 iterations
     - WNS at SS
     - TNS at SS
     - Worst path
   * - ``top_be_10``
     - 271 tracks (248 on M6)
     - -417.9 ps
     - -1,243.5 ps
     - rst_n into u_collect/rst_pin_q: the global route took one segment
       of the wire for 406 ps and 1.2 ns of slew
   * - ``top_be_11``
     - 285 tracks (223 on M6)
     - -241.5 ps
     - -3,197.7 ps
     - rst_q into cr_valid[3]: rst_q sat at x = 91 um in the north strip,
       and its reset wire to the spine's east end ran 1.1 ns; next,
       scan_in[5] into u_axi_regs/s_axi_rdata[19] (-85.7 ps), from the
       south edge to the north strip

The flow skips its repair after global route, because its incremental
route hung on the residual overflow (``top_routing.rst``), so these paths
are left to the ECO stage on the extracted routes.

Detailed route
--------------

``top_be_10`` ran the router with its default of 64 iterations, 8 threads.
The violations after each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - Violations
     - 25,069
     - 6,646
     - 5,482
     - 2,127
     - 1,528
     - 1,114
     - 986
     - 848
     - 791
     - 698
     - 581
     - 351
     - 336
     - 335

The count stood still from the eleventh iteration, at about 6.5 minutes an
iteration, so the run was stopped after 2 h 5 min of routing, with no
routed database. ``top_be_9`` had behaved the same way (404 after 13
iterations). The flow's router now ends with its iteration 14
(``DETAILED_ROUTE_END_ITERATION``, 15 iterations in all), and
``top_be_11``'s route was started again with that limit.

Where the violations stay
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``top_be_9``'s report after ten iterations, 526 of the 593 violations
lay within x = 282.7 to 288.6 um and y = 200.0 to 207.5 um: in the spine,
at the east end of the second column's merge region (266.06 to 286.04 um).
Most were end-of-line keep-out (229), shorts (185) and metal spacing (91);
the nets named most often were VDD and VSS, the lanes' source data and the
merge's own nets. A probe of ``top_be_11``'s global-routed database counted
168 buffers in the 12 x 10 um box from x = 280 to 292 um and y = 199 to
209 um: the repair buffers of the commit bus (``wire3851`` and its
neighbours, each driving lanes 1 and 5), of the source data and of the
lanes' status wires, most of them BUFx16f and BUFx12f. The merge regions
spanned the spine's whole height, and the placer keeps every cell out of a
region that it does not belong to. The likely cause, not yet shown, is that
buffers whose place lay inside the region were pushed to its edges;
``top_be_12`` tests this with merge regions on only the middle half of the
spine's rows.

The M7 straps and their via stacks stand every 10.8 um along the whole
spine, so they do not single out this column.

Trial with half-height merge regions (top_be_12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``top_be_12`` (8 threads, from the floorplan, with changes that were not
committed) put each merge region on the middle half of the spine's rows
(202.50 to 206.01 um) and the core reset register in a region beside
rst_n. It answered neither question:

- The tree builder hung rst_q, now at the north centre, directly on a
  clone of the east root buffer, and the balance gave it a chain of its
  own. The chain of four stages that the balance then put ahead of the
  east root and all its clones raised the east root's mean arrival at SS
  from 559.4 to 1,363.7 ps, where 20 ps a stage was expected, and the
  later passes swung between the roots by up to 700 ps. After the tree's
  repair, setup was -512.5 ps at SS and hold -683.1 ps, with 23,500 hold
  buffers. Where the east root's clones stood was not read; a chain that
  drives clones far apart would explain it.
- With those hold buffers in the spine, its global route's overflow after
  20 iterations lay at all three merges (x = 100, 280 and 440 um; 62 to 92
  tracks each) against two in ``top_be_11`` (280 and 440 um; 36 and 28).
  The added buffers make the runs incomparable, so the merge regions'
  share in the hot spots is not settled.

The run was stopped after its global route. Its changes are kept out of
the flow.

Routed top (top_be_11)
----------------------

``top_be_11``'s detailed route (7 threads, 15 iterations, 0 to 14) ended
with 483 violations, 445 of them within 20 um of x = 280, y = 200 um,
beside the second column's merge: 181 end-of-line keep-out, 157 shorts, 75
metal spacing, 40 end-of-line spacing, 26 cut spacing and 4 cut shorts. The
count after each iteration was 25,162, 7,657, 6,631, 3,025, 2,126, 1,606,
1,398, 1,257, 1,235, 1,038, 852, 772, 607, 571 and 483. Fill, the final
report with a SPEF per corner, the GDS with the lanes merged, the views and
the layout picture (``images/cuero_rdo_routed.png``) followed, without the
ECO stage.

From the final report (extracted wires, SS and FF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup at SS
     - -294.5 ps, scan_in[5] into u_axi_regs/s_axi_rdata[19] (SI), from
       the south edge to the north strip
   * - next setup paths at SS
     - scan_in[0] into lane 0 (-285.8 ps); the reset from rst_q into
       cr_valid[3], cr_valid[1] and the other command valids (-284.9 to
       -250.5 ps)
   * - setup TNS at SS
     - -4,233.9 ps
   * - worst hold at FF
     - -2.0 ps, u_collect/g_page[5].row[23] into u_collect/spare_data[10]
   * - mean clock latency of the top's clk registers
     - 770.5 ps at SS, 532.8 ps at FF
   * - lane clock pins
     - 534.2 to 546.5 ps at SS, which with the lane's 229.1 ps of
       insertion meets the top registers' mean
   * - static IR drop on VDD at SS (the flow's own analysis)
     - 1.70%, 63.0 mW

A wrong netlist
~~~~~~~~~~~~~~~

Sign-off's structure check on the routed top found 198 drop buffers whose
input had no driver and whose output net had two, and its equivalence
check found 198 registers whose next state differed from the synthesized
netlist; every bench run failed on the final netlist (gate-level
simulation). ``lane_drops.tcl`` had hung every channel-edge lane pin on its
drop buffer as if the pin were a lane input: on the 198 lane outputs among
the drops, the lane and the buffer both drove the new net and the old net
was left undriven. Every top database since the drops came in
(commit 28eb2c1) has this fault, ``top_be_10`` and ``top_be_11`` included.
The drops are now wired by the pin's direction, and the stage stops if any
net of a drop has other than one driver (commit 76d9644); on the old wiring
that check stops at ``drop_1_net``, and on ``top_be_11``'s global placement
the new wiring gives 1,434 drops, 198 on lane outputs, with none wrong.
``top_be_13`` started the top again from the floorplan with the fix.

ECO trial
~~~~~~~~~

The ECO stage ran on a copy of ``top_be_11``'s routed database (8 threads).
On one SPEF read into each corner, before the repair: setup -300.6 ps at SS
and -197.4 ps at FF, hold +11.4 ps at SS and -4.0 ps at FF, and 220 slew
violations. repair_design resized 34 cells and inserted 209 buffers, after
which one setup endpoint failed, by 4.0 ps (u_collect/command[9]); hold
repair inserted 72 buffers on 143 endpoints. 816 nets were unrouted and
routed again. The detailed router's first iteration reported 558,596
violations at 20% and then stopped on connectivity errors ("checkConnectivity
break") on the repaired nets, so no repaired database was written. The
stage's log went through tee, so make took it as passed and the final
stages ran on the unrepaired copy; the stage now fails with OpenROAD
(commit 61b5d51). Why the router saw the rerouted nets as broken was not
found.

Rebuild with the drop buffers fixed (top_be_13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``top_be_13`` (commit 61b5d51, 8 threads) built the top again from the
floorplan. Its placement made 1,434 drops, 198 of them on lane outputs,
and the new check found every drop net with one driver. After the tree:
setup +0.9 ps at SS, hold +9.5 ps at FF, 6,186 hold buffers, and the same
three far registers buffered. At global route: 478 tracks of overflow after
30 iterations (434 on M6), in the report's gcells again beside the second
and third columns' merges (44 and 28 tracks), and WNS -304.6 ps at SS on
the reset from rst_q, TNS -3,426.5 ps. Its detailed route was stopped
before the session's end, since it could not have finished.

Whole sign-off of top_be_11
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-signoff`` (7 cores, 79 minutes, most of it DRC on 614 of the
die's 3,066 windows) ended ``SIGNOFF FAIL cuero_rdo``: 8 checks passed
(size, design, bench, coverage, mutants, exceptions, sdc, goals). crossings,
placement, macros, grid, antenna, corners, parasitics and clocks passed
every item but failed on their pending rows, which named misses that no
longer exist; those rows are removed. constrained failed (174 unconstrained
register inputs), and gatesim, equiv, rtl, structure, routing, power, ir,
drc, lvs, slack, electrical, levels and record stayed open with the figures
in ``signoff/pending``. DRC found 56,116 V6 spacing errors between the
grid's M6 and M7 straps all over the die, besides 58 errors beside the
second column's merge. The check lines are in
``excerpts/cuero_rdo_signoff.txt`` and the final report's head in
``excerpts/cuero_rdo_final_timing.txt``.

The project's own scripts (``make checks``) on the same build: four_state,
scan_shift, vt_mix (top 12.5% SLVT) and outline passed; flat_timing failed
(setup -316.9 ps at SS, hold -18.9 ps at FF, and 2,738 drivers unannotated
and 3,712 partly annotated in each session).

The next round, with the grid vias, the merges over their source data pins
and the repair after global route, is in the top repair record.
