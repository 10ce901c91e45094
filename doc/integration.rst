Cuero-RDO integration notes
===========================

``cuero_rdo`` is delivered as one hardened block that contains eight copies of
the hardened partition ``rdo_lane``. You place it with its coefficient input
on the west, its rate and commit ports on the east and its AXI4-Lite port on
the north. The encoder chip carries two copies, one per encoding pipeline,
and nothing is shared between them.

Floorplan
---------

The top holds two rows of four lanes. The south row is placed R0 and the
north row MX, so that every lane's spine edge faces the 12 um horizontal spine
between the rows and every lane keeps its data input on the west and its rate
output on the east. Lanes are 12 um apart. The dispatcher sits in a west
strip, the collector in an east strip and the AXI block in a north strip.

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
     - top_be_2
   * - channels between lanes
     - 11.664 um (27 placement sites)
     - the specification's limit of at most 12 um, rounded down to the site grid
   * - spine
     - 12 um
     - the specification's limit
   * - west and east strips
     - 30.24 um and 40 um
     - top run 8
   * - south and north strips
     - 12 um and 14 um
     - the group broadcast copies at their west ends, the AXI block in the
       north strip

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

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
   * - ``cuero_rdo``
     - west
     - ``coef_*``
   * - ``cuero_rdo``
     - east
     - ``rate_*``, ``commit_*``
   * - ``cuero_rdo``
     - north
     - ``s_axi_*``; ``clk``, ``aclk``, ``rst_n``, ``aresetn`` at the centre
   * - ``cuero_rdo``
     - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - ``rdo_lane``
     - west, M6, south end
     - ``grp_*``, ``credit``
   * - ``rdo_lane``
     - east, M6, south end
     - ``lrate_*``
   * - ``rdo_lane``
     - north (spine), M5
     - ``cw_*``, ``cr_*``, ``cs_*``, ``status_*``, ``cfg_lane``, ``clk``,
       ``rst_n``, scan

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

Clocks and resets
-----------------

``clk`` and ``aclk`` must come from one source with their rising edges
aligned, because every crossing between them is a timed path and no
synchronizer is present. ``rst_n`` and ``aresetn`` must be driven synchronously
to their own clocks. The minimum lengths are 8 ``clk`` cycles and 2 ``aclk``
cycles. After a reset of ``clk`` you must initialize the four context sets
through ``INIT_CMD`` before you set ``CTRL.enable``, because the SRAM contents
are not reset.

Reset tests
~~~~~~~~~~~

The table lists the reset tests against the requirement. Each test is a
testbench run ``+test=NAME`` and the phase that it prints, and the third
column gives what a waveform of that run shows (RTL of commit fc5c98c,
testbench and cases of commit 011d8af, cycles numbered as the testbench
numbers them). Throughout every run the testbench checks that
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
     - ``resets``, *rst_n alone in mid-traffic, a group waiting through it*
     - The group that waited through the reset was transferred in cycle
       744, the first cycle in which ``coef_ready`` can be high (two cycles
       after ``rst_n`` is first high). A commit or an AXI access to the
       ``clk`` domain in that cycle: missing.
   * - an access in the first cycle after ``aresetn``
     - ``resets``, *aresetn alone in mid-traffic, an access in the first
       cycle after it*
     - A read of ``ID`` whose ``s_axi_arvalid`` was first sampled at the
       second ``aclk`` edge after ``aresetn`` rose, the earliest edge at
       which an AXI master may present a valid. A write in that cycle:
       missing.
   * - an access in the first cycle after both resets together
     - missing
     - After both resets the testbench resumes only once both have been
       high for more than one cycle, so the first access came two ``aclk``
       cycles after the earliest edge.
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
     - missing
     -
   * - either reset in each cycle of a ``STATUS`` clear crossing to ``clk``
     - missing
     -
   * - either reset in each cycle of a read of ``clk``-domain state
       (``STATUS`` bits 0 to 7, ``INIT_CMD``, ``ROUNDS``, ``RATES``,
       ``COMMITS``)
     - missing
     - ``resets``, *INIT_CMD refused while the core is in reset*, reads
       ``INIT_CMD`` once during a 40-cycle ``rst_n``.

Scan
----

Scan chains 0 to 3 run through the eight lanes in turn, chain 4 covers the
top's ``clk`` registers and chain 5 the ``aclk`` registers. ``test_mode`` holds
every clock gate open and must be high during shift.
