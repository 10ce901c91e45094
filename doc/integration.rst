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

Scan
----

Scan chains 0 to 3 run through the eight lanes in turn, chain 4 covers the
top's ``clk`` registers and chain 5 the ``aclk`` registers. ``test_mode`` holds
every clock gate open and must be high during shift.
