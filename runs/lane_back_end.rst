Lane back end
=============

The lane at 53% was taken through the clock tree, global and detailed routing,
fill and the final report to a GDS with ``flow/lane/backend.mk`` (8 threads,
build folder ``build/rdo_lane_be``). These are the flow's own figures with
each corner read with its own SPEF. The whole ``signoff`` run was not made.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Setup slow ps
     - Hold fast ps
     - Figures
   * - ``cts_stock_1`` (4 threads)
     - SRAMs on the tree builder's macro tree
     - +98.4
     - +15.0
     - 4,856 hold buffers; SRAMs clocked 106 ps after the flops feeding them
   * - ``cts_3``
     - a BUFx12 beside each SRAM, fed about 60 ps early at FF
     - +95.2
     - +15.0
     - 1,775 hold buffers, none on an SRAM input
   * - ``grt_1``
     - global route stopped, not converging
     -
     -
     - gcells with 208 tracks used of 21, at the stacked cache word gates
   * - ``cts_grt_4``
     - word gates spread over their banks, no trees below them
     - +50.0 at global route
     - +15.0
     - 0 overflow, 54.4%
   * - ``route_final_1``
     - killed by the out-of-memory killer at 24 GB
     -
     -
     - another job held 43 GB
   * - ``route_final_2`` and ``final_3``
     - routed, filled, GDS written
     - +51.9 (TNS 0)
     - +13.3 (slow corner +11.1)
     - 0 router violations, 0 antenna violations, 64,724 cells, 54.4%

The early SRAM tap saved 3,081 hold buffers. The global route of ``grt_1``
failed because each cache word's 32 flops are spread bit by bit over the
bank, so the placer stacked a bank's 32 word gates in one spot and the tree
builder put every word's leaf buffers at the same few centroids::

    net:clknet_0_g_engine\[2\].u_engine\/u_cache.g_bank\[0\].g_word\[10\].u_gate.gated_clk ...
    comment: capacity:21 usage:208 overflow:187

The hook before the tree now moves each word gate onto one of its flops on a
grid over the bank, sizes it to ICGx4 and builds trees only on ``clk`` and the
other gated nets. About 1,420 hold buffers remain on the input pins, because
the minimum input delay is 0 from the mean register arrival.

``report_clock_skew`` gives 297.5 ps, measured between an early SRAM clock
and a late register, so it includes the deliberate 60 ps lead. Not run:
timing views of the routed lane, the whole ``signoff`` run (power, IR drop,
DRC, LVS), scan stitching, and a check of the word gates' clock slew.

Scan, split word gates and the whole sign-off
---------------------------------------------

``lane_be_5`` rebuilt the lane from synthesis with the settings folded into
``flow/lane/config.mk`` (``make backend-views``, 8 threads, commit
``0cc896d``): four scan chains stitched by location after global placement
(2,954, 2,954, 2,953 and 2,953 flops), each cache word gate split into four
ICGx5 without trees, slew and load repaired 20% inside the Liberty limits,
and hold repaired to 10 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow ps
     - Hold fast ps
     - Figures
   * - after the tree and repair
     - +68.2
     - +10.0
     - 6,268 hold buffers, 4,778 endpoints repaired
   * - final report
     - +70.9
     - +6.5
     - 0 router violations, 0 antenna violations, 70,297 cells, 56.2%
   * - ``signoff run signoff/rdo_lane.toml``
     - +74.3
     - +6.5
     - every check passes; IR drop 0.54% fed at the top's 510 strap
       landings per net, power 54.2 mW (42.4 mW of it the SRAMs at 3 mW
       each), clock slew 35.8 ps, 0 DRC violations

Most hold buffers sit on scan paths: with equal clocks a shift path from QN
to the next SI has 14 to 16 ps at FF, and the tree's skew (114 ps in
sign-off) puts many of them below the 10 ps margin. The typical-corner clock
slew that failed the first whole run (216 ps at the cache word gates, one
ICGx4 for 32 flops) is 35.8 ps with four ICGx5 a word. The 51 pins over
320 ps of slew are gone with the 20% margin. Every figure rests on the SRAM's
typical-only view and is an estimate.

Hold buffers to recover
-----------------------

The lane's routed database (lane_be_5, ``6_final.odb``) holds 6,116 hold
buffers, all BUFx2 in RVT, against the 6,268 that the repair after the tree
reported (the later stages resized or removed the rest). A count by
connectivity, which follows each buffer through the chain of buffers on
either side, gives the classes below. It was run on the database alone, with
no timing loaded.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Cause
   * - loads only scan inputs (SI)
     - 4,408
     - a shift path from QN to the next SI has 14 to 16 ps at FF, under the
       10 ps margin once the tree's skew is counted
   * - driven from a lane input port
     - 1,262
     - the lane's inputs carry a minimum input delay of 0, so every hold
       path from a port starts with no time
   * - loads scan and functional inputs
     - 270
     - shared nets
   * - other
     - 176
     - functional register-to-register paths

The lane passes sign-off with them, so they stay in this release. They are
the first area and power to recover: a scan order that keeps each chain
within one clock gate's sinks, and an input delay at the top's real
minimum, would remove most of them. Neither was tried.
