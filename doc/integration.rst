Cuero-RDO integration notes
===========================

``cuero_rdo`` is delivered as one hardened block that contains eight copies of
the hardened partition ``rdo_lane``. You place it with its coefficient input
on the west, its rate and commit ports on the east and its AXI4-Lite port on
the north. The encoder chip carries two copies, one per encoding pipeline,
and nothing is shared between them.

The lane views are those of lane_be_5, which passes its sign-off; release_7
reused that lane unchanged. The top's figures come from release_7, which
passes the whole run of the sign-off command: setup +26.2 ps at SS and
hold +5.5 ps at FF in both modes, no pin over the slew limit, 0 router
violations, and LVS and DRC passed. Its verdict was SIGNOFF FAIL only on
two pending rows under which nothing failed any more, and those rows have
since been removed. The kit has no LVS deck, so LVS traced the metal and vias
to the cells' pins and extracted no device, and the DRC deck ran on 614 of
the die's 3,066 windows. ``signoff run --release`` then passed both levels
at commit 93ccfd7. release_8, one ``make signoff`` from a clean checkout of
commit 32fb272, rebuilt both levels to the same databases and figures and
gave SIGNOFF PASS at both (release 1.0, release record).

Floorplan
---------

The top holds two rows of four lanes. The south row is placed R0 and the
north row MX, so that every lane's spine edge faces the horizontal spine
between the rows (11.976 um high in release_7) and every lane keeps its data
input on the west and its rate output on the east. Lanes are 11.664 um
apart. The dispatcher sits in a west strip, the collector in an east strip
and the AXI block in a north strip.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - lane die
     - 154.656 x 184.14 um, core inset 1.08 um
     - 53.0% at floorplan, lane_be_5
   * - top die
     - 728.176 x 410.6 um, core inset 2.16 um
     - release_7
   * - channels between lanes
     - 11.664 um (27 placement sites)
     - release_7; the specification's limit of at most 12 um, rounded down
       to the site grid
   * - spine
     - 11.976 um between the lane rows
     - release_7; the specification's limit of at most 12 um
   * - west and east strips
     - 30.24 um and 39.96 um, core edge to lanes
     - release_7
   * - south and north strips
     - 12.048 um and 13.776 um, core edge to lanes
     - release_7; the group broadcast copies at their west ends, the AXI
       block in the north strip

The lane's core is derived from the synthesized area: scan-sized cells plus
SRAMs over 53% of the core (less 0.29% for taps), with the height fixed by
four SRAM bands of 43.2 um and a 10.4 um strip under the spine edge. The RTL
is larger than the plan's estimate (64,195 cells a lane at synthesis), so the
lane and the die are wider than planned.

The spine carries only the commit traffic: the store command stage sits at
its east end beside the collector and drives the commit bus west to every
lane's spine pins, and the source data come east through one merge per lane
column. The group broadcast has one register copy per lane row at the west
end of the south and north strips, beside the dispatcher, and runs east
along its strip and up or down each channel to the lanes' west pins.

Inside a lane the four SRAMs of the low store halves stand in a column flush
with the west edge, mirrored so that their pins face east, and the four high
halves in a column flush with the east edge. Each engine occupies a band
between its two macros, so its 128-bit fill meets at the cache in the middle
of the band and the update loop stays inside the band.

Pins
----

Positions are given in um from the lower-left corner of the level's outline
in R0. The top's floorplan script fixes the region of each group, and the pin
placer chooses the place inside it, so a new run can move a pin within its
region. On the west and east edges the top's pins go on M4 or M6 and on the
north and south edges on M5 or M7, at least two tracks apart and 4 um clear
of the corners. The clocks and resets lie within 4 um of the middle of the
north edge, the AXI slave between 6 and 100 um west of that middle, and the
test ports within 20 um of the middle of the south edge.

.. list-table:: ``cuero_rdo`` pins (release_7 abstract)
   :header-rows: 1
   :widths: 10 14 26 50

   * - Edge
     - Layer
     - Position
     - Ports
   * - west
     - M4 (200), M6 (26)
     - y 195.4 to 214.5
     - ``coef_valid``, ``coef_level``, ``coef_tag``, ``coef_ready``
   * - east
     - M4
     - y 201.4 to 209.2
     - ``rate_valid``, ``rate_ready``, ``rate_data``, ``commit_valid``,
       ``commit_ready``, ``commit_cmd[15:2]``
   * - east
     - M4
     - y 4.0 to 4.2
     - ``commit_cmd[1:0]``, which nothing reads
   * - north
     - M5
     - x 347.9 to 358.0
     - ``s_axi_*`` (106 pins)
   * - north
     - M5
     - x 368.1
     - ``clk``
   * - north
     - M7
     - x 364.0 to 364.3
     - ``aclk``, ``rst_n``, ``aresetn``
   * - south
     - M5
     - x 344.2 to 344.9
     - ``scan_en``, ``test_mode``, ``scan_in[5:0]``
   * - south
     - M5
     - x 383.7 to 384.0
     - ``scan_out[3:0]``
   * - south
     - M7
     - x 364.0 to 364.1
     - ``scan_out[5:4]``

The lane's side pins sit on M6 and its spine pins on M5. The lane's floorplan
script fixes ``clk`` at the middle of the north edge and each chain's
``scan_in`` and ``scan_out`` at the west and east ends of that chain's quarter
of the edge, so that every chain starts and ends at the spine. The side pins
are kept within 60 um of the south edge. In the north row (MX) that end of
the lane faces the north strip, where the group broadcast runs.

.. list-table:: ``rdo_lane`` pins (lane_be_5 abstract)
   :header-rows: 1
   :widths: 10 10 30 50

   * - Edge
     - Layer
     - Position
     - Ports
   * - west
     - M6
     - y 33.4 to 59.9
     - ``grp_*``, ``credit`` (208 pins)
   * - east
     - M6
     - y 56.1 to 59.9
     - ``lrate_*`` (31 pins)
   * - north
     - M5
     - x 66.8 to 95.0
     - ``cw_*``, ``cs_*``, ``cr_*``, ``status_*``, ``cfg_lane``, ``rst_n``,
       ``test_mode``
   * - north
     - M5
     - x 77.3
     - ``clk``
   * - north
     - M5
     - x 3.1, 41.2, 79.3, 117.5
     - ``scan_in[0]`` to ``scan_in[3]``
   * - north
     - M5
     - x 37.2, 75.3, 113.4, 151.6
     - ``scan_out[0]`` to ``scan_out[3]``
   * - north
     - M5
     - x 152.6
     - ``scan_en``

The supply pins of both levels are given under Supplies and IR drop.

Clocks and resets
-----------------

``clk`` and ``aclk`` must come from one source with their rising edges
aligned, because every crossing between them is a timed path and no
synchronizer is present. ``rst_n`` and ``aresetn`` must be driven synchronously
to their own clocks. The minimum lengths are 8 ``clk`` cycles and 2 ``aclk``
cycles. After a reset of ``clk`` you must initialize the four context sets
through ``INIT_CMD`` before you set ``CTRL.enable``, because the SRAM contents
are not reset.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Insertion at SS, TT, FF
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - 605, 470, 392 ps
   * - ``aclk``
     - 2.50 ns (400 MHz)
     - 10 ns
     - 661, 483, 378 ps

The constraints of both modes start each clock with a rising edge at time 0
at its pin, so ``aclk`` rises with every second rising edge of ``clk``, and
sign-off times the two as related clocks. An offset between the two pins was
not analysed, so your clock tree must deliver them aligned. The insertion is
the mean arrival of each clock at the top's own registers in release_7's
sign-off, as its timing reports give it beside each clock's reference
register at SS, TT and FF. Both modes give the same values. The port
budgets below are measured from that arrival and not from the pin. Your
registers at the far end of a port must therefore be clocked at about the
same time as the block's, or the difference comes out of the budget.

Reset tests
~~~~~~~~~~~

The table lists the reset tests against the requirement. Each test is a
testbench run ``+test=NAME`` and the phase that it prints, and the third
column gives what a waveform of that run shows (RTL of commit fc5c98c,
testbench and cases of commit 011d8af, cycles numbered as the testbench
numbers them). The rows that name the run ``edges`` come from the testbench
and cases of commit 4392694. Throughout every run the testbench checks that
``coef_ready``, ``commit_ready`` and ``rate_valid`` stay low while the core
is in reset, and that no AXI ready or response valid is high while
``aresetn`` holds the slave in reset. The outcome of each reset that meets a
transfer is given in the interface document (Cuero-RDO interface, section
Resets in mid-transfer).

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Requirement
     - Test
     - Shown in the run
   * - ``rst_n`` alone in mid-traffic
     - ``resets``, *rst_n alone in mid-traffic, a group waiting through it*
     - ``rst_n`` low in cycles 734 to 741 with ``aresetn`` high, while the
       rates of a round of 32 candidates were leaving. A rate transferred
       in cycle 734.
   * - ``aresetn`` alone in mid-traffic
     - ``resets``, *aresetn alone in mid-traffic, an access in the first
       cycle after it*; ``handshake``, *DR-5 aresetn in each cycle of an
       init handshake*
     - In ``resets``, ``aresetn`` low for two ``aclk`` cycles (``clk``
       cycles 1001 to 1004) with ``rst_n`` high, while rates were leaving
       and no AXI access was in flight. In ``handshake``, an ``INIT_CMD``
       write was in flight.
   * - an access in the first cycle after ``rst_n``
     - ``resets``, *rst_n alone in mid-traffic, a group waiting through it*;
       ``edges``, *a commit and an INIT_CMD access in the first cycle after
       rst_n*
     - In ``resets`` the group that waited through the reset was
       transferred in cycle 744, the first cycle in which ``coef_ready`` can
       be high (two cycles after ``rst_n`` is first high). In ``edges`` a
       release held valid through each of four resets was transferred 5
       cycles after ``rst_n`` was first high (cycles 299 and 304 in the
       first), the first cycle in which ``commit_ready`` can be high. An
       ``INIT_CMD`` write with a read of ``INIT_CMD`` was accepted at the
       first ``aclk`` edge that sees the top's registered ``rst_n`` high,
       2 or 1 cycles after ``rst_n`` was first high by the phase of
       ``aclk``. The write returned ``OKAY`` and started its init, and the
       read showed bit 30 clear. At the ``aclk`` edge before it the write
       returned ``SLVERR`` and the read showed bit 30 set.
   * - an access in the first cycle after ``aresetn``
     - ``resets``, *aresetn alone in mid-traffic, an access in the first
       cycle after it*; ``edges``, *aresetn alone, a write in the first
       cycle after it*
     - A read of ``ID`` whose ``s_axi_arvalid`` was first sampled at the
       second ``aclk`` edge after ``aresetn`` rose, the earliest edge at
       which an AXI master may present a valid. In ``edges`` a write of
       ``CTRL`` with a read of ``CTRL``, and later a write of ``INIT_CMD``
       with a read of ``INIT_CMD``, had their valids first sampled at that
       edge and were accepted 4 cycles after ``aresetn`` was first high
       (cycles 827 and 831 for ``CTRL``). Each read returned the reset
       value, a waiting group was transferred 2 cycles after the ``CTRL``
       write, and the init wrote the reset value of ``INIT_WORD``.
   * - an access in the first cycle after both resets together
     - ``edges``, *a commit and an INIT_CMD access in the first cycle after
       both resets*
     - Both resets from one script line at their minimum lengths, twice,
       with ``rst_n`` starting on either phase of ``aclk``. An ``INIT_CMD``
       write with a read of ``INIT_CMD`` was accepted 4 cycles after
       ``aresetn`` was first high, the earliest edge, which was also 2 and
       1 cycles after ``rst_n`` was first high (cycles 1111, 1113 and 1115
       in the first). The write started its init and the read returned 0.
       A release held through the resets was transferred 5 cycles after
       ``rst_n`` was first high.
   * - minimum length of ``rst_n`` alone
     - ``resets``, *rst_n alone in mid-traffic, a group waiting through it*
       and *rst_n in each cycle of a CTRL write crossing to clk*;
       ``handshake``, *rst_n in each cycle of an init handshake*
     - 8 ``clk`` cycles in each.
   * - minimum length of ``aresetn`` alone
     - ``resets``, *aresetn alone in mid-traffic, an access in the first
       cycle after it*; ``handshake``, *DR-5 aresetn in each cycle of an
       init handshake*
     - 2 ``aclk`` cycles in each.
   * - minimum lengths together
     - ``resets``, *random inputs, then both resets at their minimum
       length* and *both resets in mid-traffic with a commit running*
     - ``rst_n`` low for 8 ``clk`` cycles and ``aresetn`` for 2 ``aclk``
       cycles within them (cycles 302 to 309 and 1157 to 1164). The second
       fell while the sequencer was running a commit.
   * - from a random start state
     - ``resets``, *random inputs, then both resets at their minimum
       length*
     - 300 cycles of random values on every input from time 0, then both
       resets, before any output is checked. ``make bench`` starts every
       register at 0. The same run also passes from random register values
       (plusargs ``+verilator+rand+reset+2`` with ``+verilator+seed+1`` to
       ``+verilator+seed+4``), which ``make bench`` does not run.
   * - ``rst_n`` in each cycle of a ``CTRL`` write crossing to ``clk``
     - ``resets``, *rst_n in each cycle of a CTRL write crossing to clk*
     - ``rst_n`` first low in both ``clk`` cycles of the ``aclk`` cycle
       that accepted the write, in each of the 5 cycles after it, and at
       three points before it.
   * - ``rst_n`` in each cycle of an init handshake
     - ``handshake``, *rst_n in each cycle of an init handshake*
     - ``rst_n`` first low in both ``clk`` cycles of the ``aclk`` cycle
       that accepted the ``INIT_CMD`` write and in each of the 55 cycles
       after it. In an init without a reset, ``init_busy`` falls 50 cycles
       after that edge.
   * - ``aresetn`` in each cycle of an init handshake
     - ``handshake``, *DR-5 aresetn in each cycle of an init handshake*
     - ``aresetn`` first low in every ``aclk`` cycle from 1 to 56 ``clk``
       cycles after the accepting edge.
   * - ``aresetn`` in each cycle of a ``CTRL`` write crossing
     - ``edges``, *aresetn in each cycle of a CTRL write crossing to clk*
     - ``aresetn`` first low at the ``aclk`` edge that first sampled the
       write's valids, at the edge that would accept the write and at each
       of the three ``aclk`` edges after that, with a group waiting on a
       low ``coef_ready``. In the first two the write was dropped and the
       group waited for the next ``CTRL`` write. In the other three the
       group was transferred 2 cycles after the write, which in the first
       of them was the edge at which ``aresetn`` was first low (cycle
       1799). ``CTRL`` read 0 after every reset.
   * - either reset in each cycle of a ``STATUS`` clear crossing to ``clk``
     - ``edges``, *aresetn in each cycle of a STATUS clear crossing to clk*
       and *rst_n in each cycle of a STATUS clear crossing to clk*
     - A write that clears ``COMMIT_ROUND``. With ``aresetn`` first low at
       the same five ``aclk`` edges as for ``CTRL``, the flag stayed set
       where the write was dropped and was clear where it was accepted.
       With ``rst_n`` first low in each of the 10 ``clk`` cycles from 4
       before to 5 after the accepting edge, ``STATUS`` read 0 after every
       reset.
   * - either reset in each cycle of a read of ``clk``-domain state
       (``STATUS`` bits 0 to 7, ``INIT_CMD``, ``ROUNDS``, ``RATES``,
       ``COMMITS``)
     - ``edges``, *aresetn in each cycle of a read of clk-domain state* and
       *rst_n in each cycle of a read of clk-domain state*; ``resets``,
       *INIT_CMD refused while the core is in reset*
     - Each of the five registers was read with a flag set, a rate and an
       init counted and a round undecided. With ``rst_n`` first low in each
       of the 8 cycles from 4 before to 3 after the ``aclk`` edge that
       accepted the read, the read returned the values before the reset
       when it was accepted at most one cycle after ``rst_n`` was first
       low, and the reset values from two cycles after. ``INIT_CMD`` bit 30
       was set from one cycle after. With ``aresetn`` first low at the edge
       that first sampled ``s_axi_arvalid``, at the accepting edge or at
       the response edge, the read was dropped without a response, and one
       ``aclk`` cycle later it completed with the unchanged value. In
       ``resets`` ``INIT_CMD`` is read once during a 40-cycle ``rst_n``.

Port budgets
------------

The table gives the maximum input and output delay of each top port in
functional mode, from the functional constraints (``flow/top/cuero_rdo.sdc``).
An input delay is the part of the cycle that your logic may take to reach the
pin, and an output delay is the part that your logic needs after the pin.
Every minimum delay is 0. Each budget is set against the clock at the top
register whose arrival is nearest the mean of the top's registers (see Clocks
and resets).

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 40 10 10 20 20

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``coef_valid``, ``coef_level``, ``coef_tag``, ``coef_ready``
     - west
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``rate_ready``, ``rate_valid``, ``rate_data``
     - east
     - ``clk``
     - 625 ps
     - 625 ps
   * - ``commit_valid``, ``commit_cmd``, ``commit_ready``
     - east
     - ``clk``
     - 560 ps
     - 560 ps
   * - ``s_axi_*``, ``aresetn``
     - north
     - ``aclk``
     - 1,100 ps
     - 1,100 ps
   * - ``rst_n``
     - north
     - ``clk``
     - 625 ps
     -
   * - ``scan_en``, ``test_mode``, ``scan_in[5:4]``
     - south
     - ``clk``
     - 625 ps
     -
   * - ``scan_in[3:0]``
     - south
     - ``clk``
     - false path
     -
   * - ``scan_out[5:0]``
     - south
     - ``clk``
     -
     - 625 ps

In functional mode ``scan_en`` and ``test_mode`` are held at 0, and the paths
from ``scan_in[3:0]`` into the lanes are false, because ``scan_en`` holds
every chain head on its functional data.

In shift mode (``flow/top/cuero_rdo_shift.sdc``) every port has an input or
output delay of 2,000 ps and a minimum of 0. ``s_axi_*``, ``aresetn``,
``scan_in[5]`` and ``scan_out[5]`` are timed on ``aclk`` and every other port
on ``clk``.

.. list-table:: Port environment, both modes
   :header-rows: 1

   * - Item
     - Functional
     - Shift
   * - ``clk`` period
     - 1,250 ps
     - 10,000 ps
   * - ``aclk`` period
     - 2,500 ps
     - 10,000 ps
   * - uncertainty, setup and hold
     - 40 ps and 8 ps
     - 40 ps and 8 ps
   * - derate
     - 5% on cells and nets, 10% on the SRAM
     - as functional
   * - driving cell of every input
     - ``BUFx2_ASAP7_75t_R``
     - as functional
   * - load on every output
     - 10 fF
     - 10 fF
   * - transition limit
     - 320 ps
     - 320 ps
   * - ``scan_en``, ``test_mode``
     - 0
     - 1

Lane port budgets
-----------------

Every lane port is registered next to its pin, and every path between a lane
and the top runs from one flip-flop to one flip-flop across up to about
560 um of the top. The top's part was estimated at SS as a flop's
clock-to-output (155 ps) and four buffered 140 um segments of M7, about
600 ps, or 630 ps with 5% OCV. The lane's constraints therefore give every
input and output an external delay of 875 ps (70% of the cycle) against the
mean clock arrival, which leaves 335 ps inside the lane after the 40 ps
uncertainty. In shift mode every port has 2.0 ns.

Every lane input also has a minimum input delay of 17 ps in both modes, and
the lane is repaired for hold only beyond it. Like the maximum, it counts from
the register nearest the mean of the lane's registers, from that register's
early clock arrival, as the lane's constraints time it. This is a rule that
the top must keep: at FF, in either mode, no data may reach a lane input
sooner than 17 ps after that clock arrival. The figure comes from release
1.0's routed top (run rebuild_1, which rebuilt it). The project's flat timing
script read the least such delay at 27.7 ps in functional mode
(``grp_level[29]`` of lane 4) and at 33.1 ps in shift mode (``lrate_credit``
of lane 7), so 17 ps keeps 10.7 ps for the changes of a rebuilt top. Flat
timing of the same top proves hold across every lane boundary at FF with 52.8
ps to spare in functional mode and 55.5 ps in shift mode. The script reads the
least input delay of every lane in each mode and corner and fails where one is
under the lane's minimum at FF, which it reads from the lane's sign-off
configuration. A top path that arrives sooner must be delayed at the top.
Release 1.0's lanes were built with a minimum of 0.

The lane's scan outputs are the exception to the 875 ps. In functional mode
each one is the output of the last flop of a lane chain, and in lane 7 it
goes on through the top's channel to a top port that has only 625 ps outside
the top. In run release_9, the top's buffers and wire from lane 7's
``scan_out[2]`` pin to the port took 367 ps at SS, and that port missed
setup by 63.9 ps, because the lane's chain 2 ended 235.5 ps (clock pin to
lane pin, at SS) from the pin; the other three chains ended 139 to 173 ps
from theirs, and their ports met setup by 9.5 to 37.0 ps. The lane's
constraints do not yet hold its scan outputs to this, so the budget that
the top leaves them is not a rule of the present lane (release record,
section The top's miss).

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS``, which the IR runs take
at 0.70 V at TT. The top's grid has rails on M1 and M2, M7 straps 0.544 um
wide (at 10.8 um in the strips and 5.4 um over the lanes), and a mesh of
1.6 um straps at 21.6 um on M8 and M9 over the whole core
(``flow/top/pdn.tcl``). The top's supply pins are its M9 straps, and each
lane's are its M6 straps, which the top's M7 straps cross.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 45 25

   * - Level
     - Net
     - Layer
     - Shapes
     - Source
   * - ``cuero_rdo``
     - ``VDD``
     - M9
     - 34 vertical straps, 1.6 um wide, at x = 7.76 + 21.6k um (k = 0 to 33), from
       y 2.151 to 408.249 um
     - release_7 abstract
   * - ``cuero_rdo``
     - ``VSS``
     - M9
     - 34 vertical straps, 1.6 um wide, at x = 5.36 + 21.6k um (k = 0 to 33), from
       y 2.151 to 408.249 um
     - release_7 abstract
   * - ``rdo_lane``
     - ``VDD``, ``VSS``
     - M6
     - 34 horizontal straps each, 0.288 um wide, at 5.4 um, from
       x 1.08 to 153.576 um
     - lane_be_5 abstract

The specified static drop is at most 3% on each rail in all, of which 1.0%
is the lane's share and 2.0% the top's. Each level's run stops at the pins of
the level below it, so the two shares add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD`` (estimate)
     - ``VSS`` (estimate)
     - Fed at
     - Run
   * - ``rdo_lane``
     - 1.0%
     - 0.54% (3.8 mV)
     - 0.47% (3.3 mV)
     - 510 M6 landings a net, where the top's M7 straps cross
     - lane_be_5
   * - ``cuero_rdo``
     - 2.0%
     - 1.71% (12.0 mV)
     - 1.64% (11.5 mV)
     - the 34 M9 pin shapes of each net, held ideal
     - release_7, with each lane at 54.2 mW
   * - both
     - 3%
     - 2.25%
     - 2.11%
     -
     -

Every drop in the table rests on the power below and is an estimate.
lane_be_5 was fed
before the M7 straps over the lanes were doubled for top_be_15, and the lane
has not been run again against the denser landings. The chip's bump pattern is
not given. The top's figure holds only while every M9 strap is held at the
supply along its whole length, so any drop in your grid above the pins comes
on top of the block's.

Power
-----

Each instance draws an estimated 451.1 mW at TT in release_7's sign-off,
from the activity of the testbench's ``workload`` run at 1.25 ns. That is
about 644 mA from 0.70 V, and two instances draw about twice that. Glitch
power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT
     - Run
   * - one lane
     - 54.2 mW (estimate), 42.4 mW of it in its eight SRAMs
     - lane_be_5
   * - eight lanes
     - 433.6 mW (estimate)
     - release_7, each lane counted at lane_be_5's 54.2 mW
   * - the top's own cells
     - 17.5 mW (estimate), the remainder
     - release_7
   * - ``cuero_rdo``
     - 451.1 mW (estimate)
     - release_7

All of these are estimates. The SRAM has only a typical Liberty view, and the
lane's sign-off adds 3 mW to the power of each SRAM. The lanes are counted at
a fixed figure and not from the top's own activity: release_7's power report
notes that the power of ``rdo_lane`` is only what Liberty and
``power.macro_mw`` state, so that power and IR drop are estimates. The lane's
Liberty view carries no power, and the fixed figure is lane_be_5's sign-off
figure, 54.2 mW a lane. The lane's own run has since recorded 53.2 mW
(release_6, its other figures equal to lane_be_5's), and release 1.0's top
still counts each lane at 54.2 mW. On main the top counts each lane at the
lane's own sign-off figure rounded up to the next half milliwatt (53.5 mW,
from lane_be_6's 53.198 mW), and ``make signoff`` checks it against the
lane's sign-off of the same run before the top's. Release 1.1's lane
(release_9) draws 53.219 mW, which that rule also rounds to 53.5 mW.

Keep-outs
---------

The outline is 728.176 x 410.6 um, and the core sits 2.16 um inside it. The
top routes signals on M2 to M7 (``flow/top/config.mk``), and no signal wire
in release_7 lies on M8 or M9. M8 and M9 carry the top's supply mesh over the
whole core, and M7 also carries supply straps. The lanes use M1 to M6. The
abstract that the flow writes (release_7's) obstructs the whole outline on
every layer from M1 to M9.

You must therefore route around the block, since no channel through it is
kept. Routing over it was not checked on any layer, and no keep-out or halo
for neighbouring blocks is given.

Scan
----

The top has six chains. Chains 0 to 3 run through the eight lanes in turn,
lane 0 first, and each adds the lane's own chain of the same number, so they
hold no top register. Chain 4 covers the top's ``clk`` registers and chain 5
its ``aclk`` registers. ``test_mode`` holds every clock gate open and must be
high during shift, with ``scan_en`` high. Both clocks shift at 10 ns with
their rising edges aligned. The rule for changing ``scan_en`` and
``test_mode`` is given in the specification (Cuero-RDO specification, section
Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - At ``scan_out``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 23,632 (8 x 2,954)
     - as shifted in
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 23,632 (8 x 2,954)
     - as shifted in
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 23,624 (8 x 2,953)
     - as shifted in
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 23,624 (8 x 2,953)
     - as shifted in
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 7,909
     - inverted
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``aclk``
     - 116
     - as shifted in

The lengths are those that the project's scan shift check read and shifted
through in release_5, where the top was rebuilt as top_be_14, and the lane's
chains are lane_be_5's. In release_9 the chains of both levels were stitched
again along the built clock trees, and the same check shifted through every
chain with the same lengths and the same polarity at each ``scan_out``. Each pattern came out after exactly the listed number
of cycles, so the lockup latches in the lanes add no cycle. Lane chains 2 and
3 invert at the lane's own ports, and the eight lanes in series cancel that.
One load of the longest chain takes 23,632 cycles, or 236.3 us at 10 ns.

The wires to ``scan_out[0]`` to ``scan_out[3]`` leave the spine through a
launch buffer each and pass a repeater fixed halfway down the middle channel.
In top_be_15, without them, they reached the pins with up to 511 ps of slew
at SS. In release_7 no pin of the top is over the 320 ps limit (the worst,
inside the dispatcher, has 299.8 ps at SS).

Estimates
---------

The SRAM has only a typical Liberty view, which sign-off derates by 10% in
place of 5%. Every figure that rests on it is an estimate. These are the
slacks of both levels, the power of the lane and of the top, and the IR drops
that follow from that power. The outlines, pins, layers, supply shapes, clock
insertion and chain lengths do not rest on it.

Flow scripts
------------

Both levels are built by OpenROAD-flow-scripts with the project's hook
scripts, which the level's ``config.mk`` names. The tables give what each
does, so that you can rebuild or change a level.

.. list-table:: Lane hooks (``flow/lane``)
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Work
   * - ``synth_keep.tcl``
     - keeps the engine hierarchy through synthesis
   * - ``floorplan.tcl``
     - sizes the lane, places the SRAMs and the pins by edge and layer
   * - ``flow/scan_swap.tcl``
     - swaps the flops for scan flops after the floorplan
   * - ``pdn.tcl``
     - builds the grid up to M6 with the straps over the SRAMs
   * - ``flow/scan_stitch.tcl``
     - stitches the chains by location after global placement
   * - ``flow/connect_supplies.tcl``
     - joins new cells to the supplies after repair and legalization
   * - ``cts.tcl``, ``cts_taps.tcl``, ``post_cts.tcl``
     - set up the tree, hang the SRAM clock pins on the register tree, and
       repair timing against the port budgets after the tree
   * - ``final.tcl``
     - reports the final timing at each corner from the routed parasitics
   * - ``write_views.tcl``, ``flow/views/lane_views.tcl``
     - write the abstract and the timing views, one corner a session,
       without the clock port's driving cell
   * - ``ir_sources.tcl``, ``picture.tcl``
     - write the supply landing points and the layout picture

.. list-table:: Top hooks (``flow/top``)
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Work
   * - ``synth_keep.tcl``
     - keeps the unit hierarchy through synthesis
   * - ``floorplan.tcl``, ``regions.tcl``
     - place the eight lanes, the pins and the unit regions in the strips
       and the spine
   * - ``pdn.tcl``
     - builds the grid to M9 with the strip straps and the lanes' landings
   * - ``pre_global_place.tcl``
     - places the reset pin registers and the port buffers, and the scan
       outputs' launch buffers and channel repeaters
   * - ``global_place.tcl``, ``blockages.tcl``
     - block the lane rows and channels, keep the repeater islands, and
       stitch the top's chains
   * - ``lane_drops.tcl``, ``resize.tcl``, ``repair.tcl``
     - buffer the lane pins at the channel ends, and repair the placement
   * - ``cts.tcl``, ``clock_trunk.tcl``, ``clock_balance.tcl``, ``post_cts.tcl``
     - build the clock trunk to the lanes, balance the strips against the
       lanes' insertion, and repair after the tree
   * - ``pre_global_route.tcl``, ``displacement.tcl``
     - set the layer reserves and the legalizer's reach
   * - ``lane_pin_keepout.tcl``, ``post_detail_route.tcl``
     - keep M7 off each lane edge that carries M6 pins from global route
       to the end of detailed route, so that no via lands on M6 inside the
       lane, then remove the keep-outs
   * - ``post_global_route.tcl``, ``islands.tcl``
     - open the islands and repair slew, setup and hold on global route in
       rounds, with the buffers placed off the lanes
   * - ``eco.tcl``, ``eco_extract.tcl``, ``eco_apply.tcl``
     - repair the routed top by Vt swaps on extracted wires: setup with
       60 ps more room at the lanes' inputs, hold, and the drivers of pins
       over 300 ps of slew
   * - ``pre_final.tcl``, ``final.tcl``, ``net_names.tcl``
     - set the upper layers' resistance, report the final timing and
       rename nets that share an instance's name
   * - ``write_views.tcl``, ``picture.tcl``
     - write the top's views and the layout picture

The macro list, ``flow/macros/macro_list.py``, writes the SRAMs' LEF,
Liberty and GDS paths for both levels from the installed kit. It refuses the
withdrawn ``fakeram_256x128``, and the lane's checks run it once on a list
that holds that shape, which it must refuse. ``flow/macros/check_withdrawn.py``
fails on any netlist that instantiates the withdrawn shape.
