Hold buffer recovery
====================

Release 1.0 passes sign-off at both levels, but its repair leaves a hold
buffer on most scan paths, on every path from a lane input and on the short
paths into the registers that the lane's tree clocks late. This record
counts those buffers by cause, and follows the fixes made in the scan order,
the lane's tree and the lane's input budget, each judged at the clock tree
stage before any detailed route. The RTL, the outlines, the clocks, the
limits and the testbench are release 1.0's.

Counting
--------

``flow/hold_buffers.tcl`` (``make hold-buffers``) reads a database without
timing and follows every buffer that the repair named ``holdN`` through the
buffers on either side, back to its first other driver and forward to every
other load. A chain that loads only SI pins of scan flops (at the top also
the lanes' ``scan_in`` pins) counts as scan only. One driven from a lane
input port counts as partition input, and at the top so does one that loads
an input pin of a lane. A chain with both counts as both, and every other
as functional. The script fails on a database that it cannot read, and
``check-bad-inputs`` shows it failing on an empty file.

Run rebuild_1 rebuilt release 1.0's back end from a clean checkout of commit
``32fb272`` on this machine (``make backend backend-views lane-handoff
top-place top-backend top-views``, 8 threads), so that its databases could
be counted. Its top ended with release_8's figures: +4.3 ps after the
repair at global route, the same 32 ECO swaps, 0 router violations, and
49,083 cells with 8,417.3 um2 of logic.

.. list-table:: Release 1.0, rebuild_1
   :header-rows: 1

   * - Level and stage
     - Scan only
     - Partition input
     - Both
     - Functional
     - Total
   * - lane, after the tree
     - 4,110
     - 1,222
     - 10
     - 926
     - 6,268
   * - lane, routed
     - 4,398
     - 1,262
     - 10
     - 1,049
     - 6,719
   * - top, after the tree
     - 4,719
     - 0
     - 0
     - 960
     - 5,679
   * - top, after global routing
     - 4,783
     - 0
     - 0
     - 1,017
     - 5,800
   * - top, routed
     - 4,783
     - 0
     - 0
     - 1,017
     - 5,800

The lane's repair after global routing added 451 hold buffers to the 6,268
of the tree stage (``RSZ-0032`` in ``5_1_grt.log``), and no buffer of the
tree stage was removed later. The lane back end record's count of 6,116,
made with a script that was not kept, matches names at the top of the
hierarchy only: 603 more hold buffers are named inside the engines (such as
``g_engine[3].u_engine/hold13279``), all functional, and 6,719 less 603 is
6,116. Its class of 270 buffers that load scan and functional inputs is
functional here, and its 4,408 on scan inputs are the 4,398 scan-only
buffers and the 10 behind ``scan_in``. Every hold buffer of both levels is a
``BUFx2_ASAP7_75t_R``; the top's ECO ran in swap mode and added none, and
no hold buffer of the top lies on a path into a lane.

Where the lane's skew comes from
--------------------------------

A probe script (not committed) read every register's clock arrival at FF in
rebuild_1's lane after the tree, with the sign-off command's arrival
procedures. The registers fall into three groups:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Arrival at FF
   * - cache words, behind the split word gates without trees
     - 8,192
     - 180 to 204 ps, mean 191 ps
   * - on the ungated tree (three of them lockup latches)
     - 1,485
     - 195 to 212 ps, mean 203 ps
   * - behind the 33 gates with trees of their own
     - 2,143
     - 218 to 258 ps, mean 235 ps

The tree builder takes each gate's clock input for a register pin and
balances it with the ungated leaves, so every register behind such a gate
is clocked later by the gate and its own tree. Engine 3's data gate, for
example, sees the clock at 180.6 ps and clocks its 128 registers at 254.9
to 258.0 ps. Nothing in the design asks for that, and it put 55 ps of skew
on the short paths from the cache words and the SRAM outputs into the
engines' request registers. The SRAMs' clock pins sit 60 ps ahead of the
register mean by design, to cover their 50 ps input hold.

The registers behind the input pins sit on the ungated tree's leaves at the
lane's west and north edges, far from the clock pin, up to 29 ps after the
register mean that the input delays count from.

Fixes
-----

Scan order (``flow/scan_order.tcl``)
  The chains are first stitched after global placement as before, so that
  the placed design, which the landing checks read, holds whole chains.
  Once the tree is built, every chain is stitched again along the tree:
  the walk enters each subtree at its latest leaf and leaves it at its
  earliest, so that a hop goes to a flop clocked no later than the last
  wherever the tree allows. The flops of one leaf buffer and the word gates
  below it, which are clocked within 5 ps of each other, are walked by
  distance. The walk is then cut into the chains, each given the pins
  nearest its ends, and a lone chain (the top's) is cut open at the pair of
  neighbours nearest its pins. No lockup latch is needed any more.
Gates with trees on earlier taps (``flow/lane/cts_taps.tcl``)
  Each gate whose registers arrive more than 5 ps after the register mean
  moves up its own branch of the ungated tree, to the net whose arrival
  brings them nearest the mean, in up to three passes.
Input registers on earlier taps (``flow/lane/cts_taps.tcl``)
  The leaf buffers that clock the registers behind the input pins move up
  their branches in the same way, to clock those registers 15 ps before the
  mean (``LANE_PORT_EARLY_PS``). An input path is a wire and a buffer or two, so
  this costs no setup, and the registers stay well inside the sign-off
  command's 62.5 ps bar for port registers.
Lane input budget
  The lanes' minimum input delay was 0. It now follows the released top
  (Lane input budget, below).

Judged at the clock tree stage
------------------------------

Each run took rebuild_1's placed lane through the tree stage (``do-4_1_cts``)
with the scripts of the commit under test, at 4 threads unless the table
gives 3. Setup is the worst at SS and hold the worst at FF from the stage's own
report. Chain wire is the Manhattan distance from flop to flop along the
chains, read by a probe script from the tree stage's placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Scan only
     - Partition input
     - Both
     - Functional
     - Total
     - Setup ps
     - Chain wire
   * - rebuild_1
     - release 1.0
     - 4,110
     - 1,222
     - 10
     - 926
     - 6,268
     - +68.2
     - 17.4 mm
   * - lane_order_1
     - chains stitched again leaf by leaf along the tree
     - 61
     - 1,217
     - 9
     - 646
     - 1,933
     - +18.0
     - 71.4 mm
   * - lane_order_2
     - one leaf buffer's flops walked by distance, slew and load repair after
       the stitch
     - 86
     - 1,217
     - 9
     - 753
     - 2,065
     - +42.0
     - 38.1 mm
   * - lane_order_3
     - and a 20 ps minimum input delay
     - 86
     - 637
     - 7
     - 752
     - 1,482
     - +42.0
     - 38.1 mm
   * - lane_order_4
     - and the gates with trees on earlier taps
     - 68
     - 971
     - 1
     - 662
     - 1,702
     - +41.3
     - 37.7 mm
   * - lane_order_5
     - and the input registers' leaves on earlier taps
     - 75
     - 423
     - 1
     - 607
     - 1,106
     - +32.3
     - 38.1 mm
   * - lane_order_6
     - lane_order_5 with a minimum input delay of 0
     - 75
     - 1,079
     - 4
     - 608
     - 1,766
     - +32.3
     - 38.1 mm
   * - lane_order_7
     - lane_order_5 with a quarter of the taps' distance weight
     - 71
     - 922
     - 0
     - 617
     - 1,610
     - +33.5
     - 38.4 mm
   * - lane_order_8
     - lane_order_5 with a 10 ps minimum input delay (3 threads)
     - 75
     - 748
     - 2
     - 607
     - 1,432
     - +32.3
     - 38.1 mm
   * - lane_order_9
     - lane_order_8 without the gates' taps (3 threads)
     - 91
     - 681
     - 9
     - 847
     - 1,628
     - +1.4
     - 38.5 mm
   * - lane_order_10
     - lane_order_8 with every move only up the group's own branch
       (3 threads)
     - 78
     - 821
     - 3
     - 151
     - 1,053
     - +22.5
     - 38.2 mm
   * - lane_order_12
     - every move up its own branch, a 17 ps minimum, and every chain cut
       open at the neighbours nearest its pins
     - 79
     - 522
     - 6
     - 151
     - 758
     - +49.2
     -

Every run held hold at FF to +10.0 ps, the repair's margin. The strict leaf
walk of lane_order_1 spread the cache words' chains over their banks
(7.1 um a hop against 1.5 um before), and the long wire from the last flop
of chain 3 to ``scan_out[3]`` cost 50 ps of setup, most of which the slew
and load repair of lane_order_2 took back. Moving the gates alone
(lane_order_4) moved the register mean 3 to 4 ps earlier, so the input paths lost that
much and 334 more input buffers came; moving the input registers' leaves
as well (lane_order_5) more than made it up. A lower distance weight in the
tap choice (lane_order_7) hung several leaves on one upper net, whose load
then delayed its own subtree, and was dropped.

lane_order_5 to lane_order_8 chose each gate's tap anywhere in the tree,
by its arrival and its distance. Their remaining functional buffers sit
mostly on the direct paths from each engine's entry registers into its
binarizer registers (a probe traced the worst path through each buffer).
In lane_be_6 (below), built with those taps, the entry gates of engine 0
hung on ``clknet_5_4__leaf_clk`` and its flag gate on
``clknet_1_0_0_clk_regs``, so the two shared no clock path below the root,
and the timer's 5% derates charged the whole of both paths to each other:
the report of the path from ``entry[11]`` to ``bypass_pairs[11]`` shows
0.0 ps of clock reconvergence pessimism removed, with the launch clock at
192.5 ps and the capture clock at 233.3 ps. lane_order_10 moves every group
only up its own branch, which keeps the path that it shares with its neighbours,
and the functional buffers fell from 607 to 151. Its input buffers rose
from 748 to 821, because a leaf can then go no earlier than its branch
allows.

The top's chains
----------------

The same order at the top, judged on rebuild_1's placed top (3 threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Scan only
     - Functional
     - Total
     - Setup ps
   * - rebuild_1
     - release 1.0
     - 4,719
     - 960
     - 5,679
     - -67.6
   * - top_order_1
     - chains 4 and 5 stitched again along the tree
     - 300
     - 957
     - 1,257
     - -114.6
   * - top_order_2
     - and chain 4 cut open at the neighbours nearest its pins
     - 300
     - 957
     - 1,257
     - -67.6
   * - top_order_3
     - top_order_2 timed with lane_be_6's views (4 threads)
     - 300
     - 957
     - 1,257
     - -165.4

In top_order_1 chain 4 ended about 700 ps of wire from ``scan_out[4]``,
which its functional output budget cannot take. top_order_3 found the same
fault inside the lanes: lane_be_6's view gives lane 7 a clock-to-output of
535.3 ps at SS on ``scan_out[1]``, because each lane chain ended wherever its
segment of the walk ended, and the top's path from that pin to its own
``scan_out[1]`` missed setup by 165.4 ps. Every chain, the lanes' too, is now
cut open at the neighbours nearest its pins. lane_order_12, main's lane
settings with that cut and the 17 ps minimum, had +49.2 ps of setup at the
tree stage, its worst path once more from ``lrate_engine[1]`` to its pin as
in release 1.0, with 758 hold buffers (79 scan only, 522 input, 6 both, 151
functional) and 9,464.3 um2 of cells. No top was timed with such a lane. The top's setup miss at the
tree stage is release 1.0's own, which its repair after global routing
closes (+4.3 ps in release_8). The top's functional buffers sit mostly on
the paths from its own input ports (``coef_level`` 773, ``coef_tag`` 115,
``commit_cmd`` 46), whose minimum input delay is 0; a probe script traced
them.

Lane input budget
-----------------

A probe script (not committed) first timed rebuild_1's top after its tree at
FF, with the lane views and the placement's wire estimate, against each lane's
clock pin plus the lane's mean register latency at FF (181.6 ps). The earliest
lane input came 11.1 ps after that mean in functional mode (``grp_level[24]``
of lane 4) and 17.0 ps in shift mode, over the 152 inputs that OpenSTA times
there; 82 of the 2,884 timed inputs came sooner than 20 ps.

``flat_timing`` then read rebuild_1's routed top with its lanes at FF. Against
the mean of each lane's registers the earliest arrival was 3.3 ps in
functional mode. The lane's constraints, however, count an input's delay from
the early clock arrival at the register nearest that mean, about 5% earlier
than its mean arrival, so the script now reads the same quantity: the least input delay
was 27.7 ps in functional mode (``grp_level[29]`` of lane 4, from
``_0965_/Y``) and 33.1 ps in shift mode (``lrate_credit`` of lane 7). Hold
across the lane boundaries had 52.8 ps and 55.5 ps to spare, and the run (fast
corner only, both modes) passed. The lanes' minimum input delay is 17 ps,
which keeps 10.7 ps for the changes of a rebuilt top. The rule is written in the integration notes, and the script fails
where a lane's least input delay at FF is under it. At SS the figure is
printed and not judged, because hold binds at FF and every path at SS is timed
with the rest.

lane_order_3 to lane_order_5 and lane_be_6 used 20 ps and lane_order_8 to
lane_order_10 used 10 ps, before this measurement, and lane_order_11 took
lane_order_10's settings with a minimum of 0 (3 threads): 1,376 hold buffers
at the tree stage.

An input path in the lane pays the 5% derates on both the reference register's
clock and its own register's clock, about 19 ps at FF with no credit for a
shared path, so each ps of minimum takes about 33 input buffers out of a lane
(lane_order_5 against lane_order_6, and lane_order_8).

Repair margins
--------------

Both levels repair hold to 10 ps (``HOLD_SLACK_MARGIN``), at the tree stage
and after global routing, against the estimated and global-route wires; the
top's routed ECO keeps 5 ps on the extracted wires. Sign-off times hold at
FF in both modes with the 8 ps hold uncertainty and 5% derates, early and
late, which the flow's constraints carry too. In rebuild_1 the lane lost
3.5 ps from global route to its final extracted report (+10.0 to +6.5 ps,
equal to release 1.0's sign-off), and flat timing reads hold inside a block
4 to 6 ps worse than alone (release_8's flat worst hold was +5.5 ps). The
10 ps margin covers both, so it stays. lane_be_6 ended at +2.5 ps in its
final report on a shift path between two engines' entry registers, whose
gates its taps had hung on separate branches.

A whole lane: lane_be_6
-----------------------

lane_be_6 rebuilt the lane from synthesis in a clean clone of commit
``2aa1db1`` (``make backend backend-views``, 8 threads), with the scan
order, the earlier taps chosen anywhere in the tree and a 20 ps input
minimum, that is, lane_order_5's settings. Its figures against release
1.0's lane, both from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rebuild_1)
     - lane_be_6
   * - hold buffers after the tree
     - 6,268
     - 1,063
   * - hold buffers routed: scan only, input, both, functional
     - 4,398, 1,262, 10, 1,049 (6,719)
     - 80, 550, 4, 528 (1,162)
   * - cells routed
     - 70,297
     - 64,749
   * - cell area routed
     - 9,900.3 um2, 56.2% of the core
     - 9,496.6 um2, 54.8%
   * - SLVT share
     - 7.2%
     - 7.9%
   * - setup at SS, final report
     - +70.9 ps
     - +46.7 ps
   * - hold at FF, final report
     - +6.5 ps
     - +2.5 ps
   * - repair after global routing
     - 451 hold buffers inserted
     - 99 hold buffers inserted
   * - routed wire, router violations
     - 465,548 um, 0
     - 475,342 um, 0

lane_be_6's worst hold is a shift path from ``entry[101]`` of engine 3 to
``entry[100]`` of engine 1, whose gates its taps had hung on separate
branches; the branch-bound taps of lane_order_10 came after it.
``signoff run signoff/rdo_lane.toml`` on lane_be_6 (4 jobs) ended SIGNOFF
FAIL with 27 checks passed and only ``record`` failed, as it must for a lane
whose figures differ from release 1.0's record: setup slack 45.8 ps against
the recorded 74.3 ps (within 25 ps), and 475,342 um of wire against
465,549 um (within 9,310 um). DRC (0 violations), LVS, IR drop (0.54%),
power, slack in both modes, clocks, gatesim and the mutants passed.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (recorded)
     - lane_be_6
   * - power at the sustained workload
     - 53.215 mW
     - 53.198 mW (42.382 mW of it the SRAMs, 5.335 mW the clock)
   * - setup at SS, hold at FF
     - +74.3 ps, +6.5 ps
     - +45.8 ps, +2.5 ps
   * - clock skew, clock latency
     - 114 ps (lane back end record), not recorded
     - 68.7 ps, 314.7 ps
   * - port skew, clock slew
     - 41.5 ps, 35.8 ps
     - 40.9 ps, 34.6 ps

The power fell by 0.017 mW only. Most of the 5,557 hold buffers that went
sat on shift paths from the cache words, which the workload seldom writes,
and the chains' longer wires load the same flops' outputs in functional
mode. The power was not broken down further.

Release 1.1: release_9
----------------------

release_9 is ``make signoff FLOW_THREADS=8 SIGNOFF_TOP_CORES=10
SIGNOFF_RUN_ARGS=--record`` in a fresh clone of commit ``88edcb5`` with an
empty ``build/`` (release record). Its lane is main's settings built whole for
the first time: the scan order with every chain cut open nearest its pins, the
gates and input leaves moved up their own branches, and the 17 ps input
minimum. Figures from the flow's own reports, ``flow/hold_buffers.tcl`` on
the stage databases and the lane's sign-off, against release 1.0's lane
(rebuild_1, which rebuilt it, and the record):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - release_9
   * - hold buffers after the tree
     - 6,268
     - 1,005 (scan only 84, input 714, both 5, functional 202)
   * - hold buffers routed: scan only, input, both, functional
     - 4,398, 1,262, 10, 1,049 (6,719)
     - 84, 732, 5, 269 (1,090)
   * - repair after global routing
     - 451 hold buffers inserted
     - 85 hold buffers inserted
   * - cells routed
     - 70,297
     - 64,683
   * - cell area routed
     - 9,900.3 um2, 56.2% of the core
     - 9,491.8 um2, 54.7%
   * - SLVT share
     - 7.2%
     - 7.9%
   * - setup at SS, hold at FF, final report
     - +70.9 ps, +6.5 ps
     - +58.9 ps, +8.3 ps
   * - setup, hold, sign-off
     - +74.3 ps, +6.5 ps
     - +56.5 ps, +5.8 ps
   * - clock skew, port skew, clock slew (sign-off, SS)
     - 114 ps (lane back end record), 41.5 ps, 35.8 ps
     - 71.9 ps, 43.3 ps, 34.0 ps
   * - routed wire, router violations
     - 465,548 um, 0
     - 475,287 um, 0
   * - IR drop, ``VDD`` and ``VSS``
     - 0.54%, 0.47%
     - 0.54%, 0.47%
   * - power at the sustained workload
     - 53.215 mW
     - 53.219 mW

The lane's sign-off gave SIGNOFF PASS rdo_lane with 27 checks passed
(``record`` not applicable in a recording run), and wrote the figures above
to ``runs/signoff.csv``. Its worst hold path runs from ``scan_in[2]`` into a
cache word's SI; its worst setup path is the output ``lrate_engine[1]``.

Power
~~~~~

The lane's power did not fall. ``checks/power_classes.py`` sorted the
per-instance table of two power runs by class of cell: release_9's sign-off,
and ``signoff run signoff/rdo_lane.toml --only power`` in the clone of
commit ``32fb272`` over rebuild_1's routed lane, which gave 53.215 mW as the
record does. The SRAMs' ``power.macro_mw`` (3.0 mW each, 24 mW a lane) is
not in the table and is the same in both.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (rebuild_1)
     - release_9
     - Change
   * - SRAMs (Liberty part)
     - 18.384 mW
     - 18.381 mW
     - -0.003 mW
   * - clock tree buffers
     - 4.724 mW (1,029 cells)
     - 4.787 mW (1,038 cells)
     - +0.063 mW
   * - clock gates
     - 0.428 mW
     - 0.430 mW
     - +0.002 mW
   * - flops
     - 2.773 mW
     - 2.777 mW
     - +0.004 mW
   * - hold buffers
     - 0.127 mW (6,719 cells)
     - 0.052 mW (1,090 cells)
     - -0.075 mW
   * - logic and other buffers
     - 2.779 mW
     - 2.791 mW
     - +0.012 mW
   * - the table's cells
     - 29.215 mW
     - 29.219 mW
     - +0.004 mW

The hold buffers drew 0.24% of release 1.0's lane, 0.019 uW each on
average. Most of them delay shift paths into the cache words and paths from
the lane inputs, and so low a figure means that those paths switch seldom in
the workload run. Removing 5,629 of
them saved 0.075 mW. The clock tree, whose nets switch every cycle, has nine
buffers more in release_9, whose tree was built with the gates and the input
leaves moved up their branches, and its 0.063 mW more took up most of that
saving. Where in the tree the nine buffers were added was not read. The
lane's power is 80% SRAMs and 9% clock tree, and neither was a subject of
this release. The target "lower than release 1.0's" is
missed by 0.004 mW (``signoff/pending``).

The top
~~~~~~~

release_9's top was built on release_9's lane views. Its hold buffers by
class (``flow/hold_buffers.tcl``), against release 1.0's (rebuild_1):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0: scan only, functional, total
     - release_9: scan only, functional, total
   * - after the tree
     - 4,719, 960, 5,679
     - 290, 962, 1,252
   * - after global routing
     - 4,783, 1,017, 5,800
     - 305, 1,003, 1,308
   * - routed
     - 4,783, 1,017, 5,800
     - 305, 1,003, 1,308

None loads a lane input in either run. The functional ones sit mostly behind
the top's own input ports, whose minimum input delay is 0 in the
specification. The top routed with 44,217 cells against 49,083 and 8,040.5
um2 of logic against 8,417.3.

Its setup, however, is missed: -68.7 ps at SS in the final report, on the
port ``scan_out[2]``, which lane 7's chain 2 drives. The tail that the scan
order chose for lane chain 2 is a cache word 235.5 ps from the pin, and the
lane's constraints did not hold that path to what the top leaves it (release
record, section The top's miss).

Against the targets
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - release_9
     - Met
   * - hold buffers in each lane, at most 1,500
     - 6,719
     - 1,090
     - yes
   * - hold buffers at the top, at most a quarter of release 1.0's (1,450)
     - 5,800
     - 1,308
     - yes
   * - cells after routing, lane
     - 70,297
     - 64,683
     - yes
   * - cells after routing, top
     - 49,083
     - 44,217
     - yes
   * - sign-off power, lane, lower than release 1.0's
     - 53.215 mW
     - 53.219 mW
     - no, by 0.004 mW (``signoff/pending``)
   * - sign-off power, top, lower than release 1.0's
     - 451.144 mW
     - 445.42 mW, each lane counted at 53.5 mW against 54.2; the top's own cells 17.42 mW against 17.54
     - yes, mostly by the lanes' lower fixed figure
   * - SIGNOFF PASS, lane
     - yes
     - yes, also with ``--release``
     - yes
   * - SIGNOFF PASS, top
     - yes
     - SIGNOFF FAIL, 27 passed, failed: slack (setup -63.9 ps at ``scan_out[2]``)
     - no
   * - own scripts
     - all pass
     - four_state, scan_shift, vt_mix, outline pass; netlist_bench pass; flat_timing fails (setup -70.0 ps at ``scan_out[2]``; lane 3's ``lrate_credit`` at 12.7 ps in shift mode at FF, under the 17 ps rule)
     - no
