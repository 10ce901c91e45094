Top global routing
==================

The runs below took the top from global placement to global routing on the
routed lane's views (``lane_be_5``), with 8 threads, to find why global
routing of ``top_be_2`` never lost its overflow. Each run restarted from the
stage that its change touched. Every timing figure rests on the SRAM's
typical-only view and the lane's timing views, and is an estimate.

The router's congestion report lists each overflowing gcell with its
capacity and usage. The figures below sum the overflow, in tracks, over
those gcells after the fifth congestion iteration, split by whether the
gcell has any capacity in its direction at all. A gcell of no capacity lies
over a lane, where the top has only M7, and only vertically.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Horizontal overflow, tracks in gcells with capacity / without
     - Vertical overflow, tracks in gcells with capacity / without
     - Worst cut across the spine, tracks over
   * - ``top_be_2`` (20th iteration)
     - none
     - 6,469 / 10,637
     - 373 / 2,567
     - 266 (spine's east end)
   * - ``top_be_3``
     - port and repair buffers kept in their units' regions
     - 85 / 12,259
     - 8 / 326
     - 26
   * - ``top_be_4``
     - drop buffers at the channel ends, channel rows removed, reset tree
       rebuilt, clock balance per group
     - 1,835 / 1,327
     - 9,979 / 990
     - 95
   * - ``top_be_5``
     - small clock gates without trees, spine regions at 30% density
     - 1,910 / 1,744
     - 39 / 4,372
     - 88
   * - ``top_be_6``
     - M2 reserve a fifth, M4 to M7 a twentieth (30th iteration)
     - 12 / 5
     - 1 / 2
     - 9

Spine's east end
----------------

In ``top_be_2`` a cut across the spine's mouth at x = 684 um was crossed by
643 nets, against 414 at x = 640 um. The extra nets belonged to the east
ports' buffers and the collector's repair buffers, placed at x = 661 to
665 um in the spine, 65 um from both their port and their load::

    input380 661,201 A:commit_cmd[10]@728,209 Y:u_collect/_16850_@707,193
    output469 661,201 A:u_collect/_16189_@710,184 Y:rate_data[11]@728,204

The global placer keeps a cell out of every region that it does not belong
to, and the collector's region fills the east strip, so these free buffers
went to the nearest free rows. The ports are now buffered in a hook before
global placement and each buffer joins its edge's unit
(``flow/top/pre_global_place.tcl``), and repair buffers that land in a
region join it (``flow/top/resize.tcl``). The overflow at the spine's mouth
went, and what was left lay over the lanes.

Routes across the lanes
-----------------------

Most of the remaining overflow sat in gcells of no capacity, in nets such as
``g_row[0].level[132]``, which joins the broadcast register at the west end
of the south strip to the same group pin of the four south lanes, all at
y = 68.48 um on the lanes' west edges. The router's Steiner tree joins the
four pins by a trunk at that height, straight across the lanes, and its maze
search never widens its box by the 60 um that a route along the strip needs.
Repair then made it worse: it split long nets with buffers along such
trunks, the legalizer moved them into the channels at the lanes' height, and
2-pin nets between two channels were left with no route inside their box::

    net3190: wire3190 at (357.98, 325.65), wire3191 at (195.79, 330.51)

Each lane pin on a channel edge whose net reaches beyond the spine, the
strips and its own channel now hangs on a drop buffer at the channel's end
(``flow/top/lane_drops.tcl``, 1,430 buffers), and the channels' rows are
removed after global placement (``flow/top/blockages.tcl``), so that every
top cell sits in the spine or a strip and every 2-pin net has an L-shaped
route along a corridor and up or down a channel or over a lane on M7. The
horizontal overflow in gcells without capacity fell from 12,259 to 1,327
tracks.

The same run dropped the synthesis buffer from the core reset tree, which
had sent the reset east and back west through eight wire buffers (-116.2 ps
at placement in ``top_be_3``), and let the clock balance learn a stage
delay for each group, since a chain that drives the clones of the east root
across the spine gave 50 ps a stage where a lane tap gave 20. The roots and
lane taps then arrived within 625 to 645 ps at SS (590 to 750 ps in
``top_be_3``), and hold repair needed 6,047 buffers instead of 11,165.

Clock gates of the order queue
------------------------------

``top_be_4`` showed a vertical overflow of about 190 tracks in one column of
gcells at x = 709 um, beside the spine's east end. The collector's 64 order
entries each have a clock gate of 35 registers, and the tree builder had put
a tree of BUFx12 below each, 230 buffers and 64 root nets with wide spacing
in an area of 18 x 40 um. Gates of 40 registers or fewer are now sized to
ICGx5 and drive their registers without a tree (96 of the 114 gated nets),
and the column's overflow went.

Reserve of the upper layers
---------------------------

What remained was horizontal, in the spine beside each column's merge, where
the lanes' 128-bit context-set outputs and commit-bus inputs (pins within
x = 66.8 to 94.9 um of each lane's spine edge) meet the commit bus and the
column chain that pass along the spine. The worst cut lacked 87 tracks in
every iteration from the fifth to the fifteenth. Probes from the same
database (``top_be_5`` after its tree) gave:

.. list-table::
   :header-rows: 1

   * - Reserve, M2 / M3 / M4 to M7
     - Iterations
     - Total overflow
   * - 0.25 / 0.25 / 0.25 (stock)
     - 15
     - 87 tracks at the worst cut, not falling
   * - 0.25 / 0.25 / 0.10
     - 12
     - 940
   * - 0.20 / 0.25 / 0.05
     - 30
     - 514 (9 gcells)

The third setting is the flow's now (``flow/top/pre_global_route.tcl``). In
``top_be_6`` it left 20 gcells beside the second column's merge with an
overflow of one or two tracks (328 in all) after 30 iterations, and the
flow's global route stopped on GRT-0116. Global route now goes on with
``-allow_congestion`` and leaves those to the detailed router.

Global route and clock-pin slew
-------------------------------

.. image:: images/cuero_rdo_grt.png

The picture shows ``top_be_9`` after global routing (``flow/top/picture.tcl``
on ``5_1_grt.odb``): the channels between the lanes hold no rows, and every
top cell sits in the spine, the strips around the lane rows or the west and
east strips.

With the residual overflow allowed, two more of the flow's steps stopped the
stage: the incremental global route around the power recovery, which ends
on the same overflow (GRT-0116), and the antenna repair, which finds no rule
in the kit and left no global routes for the parasitics estimate after it
(EST-0005, ``top_be_8``). Both are skipped now, as is the repair after
global route, whose incremental route had not ended after 30 minutes
(``top_be_6``). ``top_be_9`` then completed global routing in 13 minutes.
On the global routes its worst setup path is the reset input into
``u_collect/rst_pin_q`` at -275.2 ps (TNS -995.0 ps), and the routed
database is left to the ECO stage (``flow/top/eco.tcl``), which has not yet
run on the top. Tried on the routed lane's database for its mechanics only,
it extracted the wires, repaired hold at 133 endpoints (its single
extraction puts the lane's hold at FF at -7.5 ps, against +6.5 ps at
sign-off), unrouted 341 nets, routed them globally and was in its detailed
routing when this was written. Its first try stopped on a deprecated router
option (DRT-0509), which is removed.

Its detailed routing (8 threads, up to 16 GB) left these violations after
each iteration, and was still running, and levelling off, when this record
was written:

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
   * - Violations
     - 23,649
     - 6,276
     - 5,372
     - 2,118
     - 1,314
     - 1,084
     - 923
     - 809
     - 804

After the third iteration (5,372), most were metal spacing on M3 (810),
end-of-line keep-out on M4, M2 and M3 (741, 591 and 288) and shorts on M2
(363).

The same estimate showed the order queue's gates, ICGx5 with 35 registers
each and no tree, giving 221 ps of slew at the registers' clock pins at SS,
against sign-off's 60 ps at typical. Each such gate is now cloned, one
ICGx5 for each group of at most nine nearby registers (288 clones). On the
clock tree stage alone (6 threads, from ``top_be_5``'s placement), and on
the placement estimate at typical:

.. list-table::
   :header-rows: 1

   * - Small gates
     - Worst clock-pin slew at typical
     - Pins over 60 ps
     - Setup at SS / hold at FF after repair
     - Hold buffers
   * - one ICGx5 each (as routed in ``top_be_9``)
     - 221 ps at SS on global routes
     - not counted
     - -37.9 / +9.7 ps
     - 6,095
   * - ICGx3 clones of at most nine registers
     - 81.8 ps
     - 262
     - -33.3 / +9.5 ps
     - 5,507
   * - ICGx5 clones, one delay chain per gate and its clones
     - not read
     - not read
     - -31.3 / +9.3 ps, gated groups 584 to 686 ps
     - 6,687
   * - ICGx5 clones, a chain each (the flow's now)
     - 72.4 ps (``u_dispatch/status_clear_q[3]``), 56.8 ps below gates
     - 1
     - -32.8 / +9.6 ps, gated groups 618 to 650 ps
     - 5,532

The top has not been routed with the split gates yet.
