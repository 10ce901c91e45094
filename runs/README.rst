Runs
====

Runs used 8 OpenROAD threads (Yosys on one) on the commit named, unless
their record gives another count.
Setup is at SS with 40 ps uncertainty and hold at FF with 8 ps; before the
clock tree the clocks are ideal. Every figure rests on the SRAM's
typical-only timing view and is an estimate. Overflow before global routing
is the placer's estimate of overflowed tiles.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS ps
     - TNS ps
     - Worst hold ps
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - lane 1
     - ``rdo_lane``
     - synthesis
     -
     -
     -
     -
     -
     - 7,738
     - `lane front end <lane_front_end.rst>`_
   * - lane 3
     - ``rdo_lane``
     - detailed placement, 64% utilization
     - +170.9
     - 0
     - -15.9
     - not run
     - not run
     - 8,684
     - `lane front end <lane_front_end.rst>`_
   * - lane 5
     - ``rdo_lane``
     - detailed placement, 64% utilization
     - +106.5
     - 0
     - -15.8
     - 0.24% (est.)
     - not run
     - 8,820
     - `lane front end <lane_front_end.rst>`_
   * - lane 6
     - ``rdo_lane``
     - detailed placement, 53.0% utilization
     - +114.5
     - 0
     - -15.0
     - 0.19% (est.)
     - not run
     - 8,825
     - `lane outline <lane_outline.rst>`_
   * - lane route
     - ``rdo_lane``
     - routed, GDS (flow's final report)
     - +51.9
     - 0
     - +13.3
     - 0 at global route
     - 0 router markers
     - 9,410
     - `lane back end <lane_back_end.rst>`_
   * - top 2
     - ``cuero_rdo``
     - synthesis and floorplan
     -
     -
     -
     -
     -
     - 4,245
     - `top placement <top_placement.rst>`_
   * - top 3 to 7
     - ``cuero_rdo``
     - placement failed
     -
     -
     -
     -
     -
     -
     - `top placement <top_placement.rst>`_
   * - top 8
     - ``cuero_rdo``
     - detailed placement
     - -1,339.3
     - -955,778
     - +22.6
     - 75.9% (est.)
     - not run
     - 5,168
     - `top placement <top_placement.rst>`_
   * - top A4
     - ``cuero_rdo``
     - detailed placement, registered unit boundaries
     - +10.7
     - 0
     - +15.9
     - not read
     - not run
     - 5,571
     - `top timing in the RTL <top_rtl_timing.rst>`_
   * - lane_be_5
     - ``rdo_lane``
     - GDS, whole sign-off (SIGNOFF PASS)
     - +74.3
     - 0
     - +6.5
     - 0
     - 0
     - 9,900
     - `lane back end <lane_back_end.rst>`_
   * - top base, rows, west, east, merge (4 threads)
     - ``cuero_rdo``
     - detailed placement, 12 um spine
     - +24.2, +21.3, +6.3, -35.8, -98.8
     - see record
     - +14.5
     - 461,844 and 302,657 in a probe
     - not run
     - 6,522 (base), others not read
     - `top spine congestion <top_spine.rst>`_
   * - top_be_2
     - ``cuero_rdo``
     - clock tree; global route not converged
     - -56.1
     - not read
     - +9.8
     - overflow after 30 iterations (count not printed)
     - not run
     - 6,667
     - `top back end <top_back_end.rst>`_
   * - top_be_3
     - ``cuero_rdo``
     - clock tree; global route stopped at the 5th iteration
     - -5.6 after the tree (-116.2 placed)
     - -552.7 placed
     - +2.2
     - 12,585 tracks over lanes, 93 elsewhere (5th iteration)
     - not run
     - 7,059 after the tree
     - `top global routing <top_routing.rst>`_
   * - top_be_4
     - ``cuero_rdo``
     - clock tree; global route stopped at the 5th iteration
     - -13.2 after the tree (-70.3 placed)
     - -117.4 placed
     - +9.7
     - 2,317 tracks over lanes, 11,814 elsewhere (5th iteration)
     - not run
     - not read
     - `top global routing <top_routing.rst>`_
   * - top_be_5
     - ``cuero_rdo``
     - clock tree; global route stopped at the 15th iteration
     - -37.9 after the tree (-97.8 placed)
     - -73.3 after the tree
     - +9.7
     - 1,681 tracks over lanes, 1,697 elsewhere (15th iteration)
     - not run
     - not read
     - `top global routing <top_routing.rst>`_
   * - top_be_6 to top_be_8
     - ``cuero_rdo``
     - global route, stopped by the flow (GRT-0116, a stuck incremental route, EST-0005)
     - as top_be_5
     - as top_be_5
     - as top_be_5
     - 328 tracks in 20 gcells (30th iteration)
     - not run
     - not read
     - `top global routing <top_routing.rst>`_
   * - top_be_9
     - ``cuero_rdo``
     - global route; detailed route stopped by the session's end in its 14th iteration
     - -275.2 at global route
     - -995.0 at global route
     - +9.7 after the tree
     - 328 tracks in 20 gcells
     - 404 router violations after 13 iterations, 526 of the 593 after 11 in one 6 x 8 um spot
     - not read
     - `top global routing <top_routing.rst>`_
   * - top_be_10
     - ``cuero_rdo``
     - clock tree with split gates, global route, detailed route stopped after 14 iterations (commit 373d540)
     - -417.9 at global route (-32.8 after the tree)
     - -1,243.5 at global route
     - +9.6 after the tree
     - 271 tracks
     - 335 router violations, standing still
     - not read
     - `top closure <top_closure.rst>`_
   * - top_be_11
     - ``cuero_rdo``
     - placement with the reset pin regions, clock tree with far-register
       buffers and SLVT gate clones, routed in 15 iterations, fill, GDS,
       views, whole sign-off (commits be01c77 to 0d3b164); netlist wrong
       at 198 drop buffers
     - -294.5 routed, extracted (+1.2 after the tree)
     - -4,233.9 routed
     - -2.0 routed
     - 285 tracks
     - 483 router violations, 445 beside the second column's merge
     - not read
     - `top closure <top_closure.rst>`_
   * - top_be_11 ECO trial
     - ``cuero_rdo``
     - ECO stage on a copy of top_be_11's routed database; the router stopped on connectivity errors
     - -300.6 before; one endpoint at -4.0 after repair_design (not routed)
     - not read
     - -4.0 before
     - not run
     - not read
     - not read
     - `top closure <top_closure.rst>`_
   * - top_be_13
     - ``cuero_rdo``
     - the top again from the floorplan with the drop buffers fixed (commit 61b5d51); global route, detailed route stopped
     - -304.6 at global route (+0.9 after the tree)
     - -3,426.5 at global route
     - +9.5 after the tree
     - 478 tracks
     - not run
     - not read
     - `top closure <top_closure.rst>`_
   * - top_be_12
     - ``cuero_rdo``
     - trial from the floorplan with half-height merge regions and rst_q beside rst_n (not committed); stopped after global route
     - -512.5 after the tree
     - not read
     - -683.1 after the tree (23,500 hold buffers)
     - 286 tracks after 20 iterations, at all three merges
     - not run
     - not read
     - `top closure <top_closure.rst>`_
   * - top_be_13 GRT trials
     - ``cuero_rdo``
     - global route again on top_be_13's tree, with resistance-aware layer assignment, and with 10% critical nets as well
     - -246.3 at global route (both)
     - -2,503.6 at global route (both)
     - not read
     - 480 tracks (both)
     - not run
     - not read
     - `top repair <top_repair.rst>`_
   * - top_be_14
     - ``cuero_rdo``
     - the top again from the floorplan with the grid's V6 cut pitch, the merges over their source data pins, resistance-aware global route and one round of repair after it (commits e6df6b7 to be7f0a1), routed in 15 iterations, the swap ECO (27 swaps), fill, GDS, views, whole sign-off (commit 894720d)
     - -77.8 at sign-off, SS func (-121.9 routed before the ECO, -106.2 at global route after repair, -181.8 before it)
     - -143.4 at sign-off
     - met at sign-off in both modes (+4.2 at FF in the final report)
     - 181 tracks in 5 gcells
     - 21 router violations; sign-off routing 6 markers; DRC passes (614 of 3,066 windows)
     - 8,310 top cells (logic)
     - `top repair <top_repair.rst>`_
   * - top_be_14 GRT rounds
     - ``cuero_rdo``
     - trial on a copy: three rounds of repair after global route
     - -105.5 after the third round
     - -331.4
     - +9.9 at SS
     - not read
     - not run
     - not read
     - `top repair <top_repair.rst>`_
   * - top_be_11 swap ECO
     - ``cuero_rdo``
     - the ECO stage's first Vt-swap mode (repair_timing) on a copy of top_be_11's routed database; its figures are false, since the swaps removed the wires of the swapped cells' nets
     - -23.2 after (-300.6 before), false
     - not read
     - -2.0 at FF after 6 hold swaps, false
     - not run
     - not read
     - not read
     - `top repair <top_repair.rst>`_
   * - top_be_14 fixed swap ECO
     - ``cuero_rdo``
     - the ECO stage's own Vt-swap passes on a copy of top_be_14's routed database (27 swaps, every wire kept)
     - -75.8 after (-121.9 before), extracted
     - not read
     - +4.6 at FF, unchanged
     - not run
     - not read
     - not read
     - `top repair <top_repair.rst>`_
   * - release_1
     - both
     - lane GDS and SIGNOFF PASS from a clean checkout; top stopped
     - +74.3 (lane)
     - 0 (lane)
     - +6.5 (lane)
     - 0 (lane)
     - 0 (lane)
     - 9,900 (lane)
     - `release runs <release.rst>`_
   * - top_be_14 scan constraint
     - ``cuero_rdo``
     - ``signoff run --only slack,exceptions,constrained`` on top_be_14's final database with the functional false path from ``scan_in[3:0]``, on 3 cores
     - +8.8 at sign-off's slack check, SS func
     - not read
     - +4.1 at FF
     - not run
     - not run
     - not read
     - `top fixes <top_fixes.rst>`_
   * - top_be_14 floorplan IR probe
     - ``cuero_rdo``
     - the top's grid built on top_be_14's floorplan with the lanes alone at 54.2 mW each, VDD solved with the M9 straps as sources, for five grid variants over the lanes (not committed)
     - 
     - 
     - 
     - 
     - 
     - 
     - `top fixes <top_fixes.rst>`_
   * - top_be_14 slew probes
     - ``cuero_rdo``
     - top_be_14's global-routed database routed again, with slew repair rounds at 20% and 40% margins and with the channels' M2 and M3 reserved, on 3 cores each (not committed)
     - -18.9 after two rounds at 40% (-67.1 routed again)
     - 
     - 
     - 5 pins over the slew limit after two rounds at 40% (48 before)
     - 
     - 
     - `top fixes <top_fixes.rst>`_
   * - top_be_15
     - ``cuero_rdo``
     - synthesis to global route with the 5.4 um lane straps, the test inputs' buffers in the south strip and three repair rounds at a 40% slew margin, 8 threads on 4 cores
     - -43.7 at global route after repair (-135.6 before), flow constraints
     - -97.8 at global route
     - +10.0 at SS, global route
     - 393, the final congestion report's total (325 for top_be_14)
     - not routed
     - 7,267.5 at placement (logic)
     - `top fixes <top_fixes.rst>`_
   * - release_5
     - both
     - ``make signoff`` from a clean checkout of commit 75a3a53: both levels to GDS, both sign-off runs and the project's scripts, 5 h 17 min
     - +74.3 (lane), -77.8 (top, sign-off)
     - 0 (lane), -143.4 (top)
     - +6.5 (lane), +4.1 (top)
     - 0 (lane), as top_be_14 (top)
     - 0 (lane); top 21 router violations, sign-off DRC passes
     - 9,900 (lane), 8,310 (top cells)
     - `release runs <release.rst>`_
   * - top_be_15 routed
     - ``cuero_rdo``
     - top_be_15 routed in 19 iterations, the swap ECO (38 swaps), fill, GDS; no sign-off
     - +21.3 in the flow's final report (-7.0 routed before the ECO)
     - 0
     - -0.4 at FF, 9 endpoints
     - 
     - 6 router violations
     - not read
     - `top fixes <top_fixes.rst>`_
   * - top_be_15 sign-off
     - ``cuero_rdo``
     - the whole ``signoff run`` on top_be_15, 7 jobs, 78 min
     - +25.7 at SS (sign-off)
     - 0
     - -0.4 at FF, 3 endpoints in each mode
     - 
     - 6 router markers, 2 LVS shorts, DRC passes, IR 1.71% and 1.64%
     - 8,498 (cells)
     - `top fixes <top_fixes.rst>`_
   * - top_be_16
     - ``cuero_rdo``
     - placement to global route with two-cut stacks under the strip straps, the lanes' scan outputs launched from the spine through a channel repeater, and the test ports' buffers under their ports, 8 threads
     - -6.1 at global route after three repair rounds (-65.5 at the start of the first), flow constraints
     - -6.1
     - +8.8 at global route
     - 
     - 2 pins over the slew limit at global route (4 for top_be_15)
     - 8,440.5 at global route (logic)
     - `top fixes <top_fixes.rst>`_
   * - top_be_16 routed and signed off
     - ``cuero_rdo``
     - top_be_16 routed in 15 iterations (1 h 11 min, 10 threads), the swap ECO (no swap), fill, GDS, the eight net names, and the whole ``signoff run`` (8 jobs, 84 min)
     - +3.8 at SS (sign-off, ``scan_out[0]``)
     - 0
     - +4.2 at FF
     - 
     - 0 router violations, LVS clean, DRC passes, IR 1.71% and 1.64%; 3 slew pins at SS; SIGNOFF FAIL with 26 passed (``levels`` failed, ``electrical`` and ``record`` open)
     - 8,440.5 (cells)
     - `top fixes <top_fixes.rst>`_
   * - top_be_17
     - ``cuero_rdo``
     - placement to global route with the repeater islands in the channels, repair's buffers placed off the lanes, and five repair rounds, 4 threads (commit d68dde8)
     - +3.5 at global route after five rounds (-142.2 at the start of the first), flow constraints
     - 0.0
     - +6.1 at global route
     - 
     - 1 pin over the slew limit at global route; 68 cells in the islands
     - 8,425.6 at global route (logic)
     - `top fixes <top_fixes.rst>`_
   * - top_be_18
     - ``cuero_rdo``
     - top_be_17's tree to global route with repair keeping its buffers, 4 threads (commit 640f854)
     - +4.3 at global route after four rounds
     - 0.0
     - +4.7 at global route
     - 
     - 0 pins over the slew limit at global route
     - 
     - `top fixes <top_fixes.rst>`_
   * - release_6
     - both
     - ``make signoff`` from a clean clone (lane at commit 64b6985, top at 9095a4b): both levels to GDS and sign-off, the own scripts, and the lane's ``--release`` run
     - top +8.6 at SS (sign-off); lane +74.3
     - 0
     - top +5.0, lane +6.5 at FF
     - 
     - top: 0 router violations, LVS and DRC pass, IR 1.71% and 1.64%, 2 slew pins, SIGNOFF OPEN with 27 passed; lane SIGNOFF PASS, also with ``--release``; flat_timing -16.1 ps
     - 8,425.6 (top cells)
     - `release <release.rst>`_
   * - release_7
     - both
     - ``make signoff`` in release_6's clone with unchanged stages kept (the lane and the top to placement), the top from its tree on with repair keeping its buffers and the swap ECO's lane-input room and slew swaps (commits edad049 to 03bf736), recording the figures
     - top +26.2 at SS (sign-off); lane +74.3
     - 0
     - top +5.5, lane +6.5 at FF
     - 
     - top: 0 router violations, LVS and DRC pass, IR 1.71% and 1.64%, no slew pin (worst 299.8 ps), 27 passed and failed only on two stale pending rows; lane SIGNOFF PASS; every own script passes, flat_timing +17.5 ps
     - 8,417.3 (top cells)
     - `release <release.rst>`_
   * - release_8
     - both
     - ``make signoff`` in a fresh clone of commit 32fb272 with an empty build folder: both levels from RTL to GDS, both sign-off runs and the own scripts
     - top +26.2 at SS (sign-off); lane +74.3
     - 0
     - top +5.5, lane +6.5 at FF
     - 
     - top SIGNOFF PASS, 29 passed; lane SIGNOFF PASS, 28 passed; every own script passes, flat_timing +17.5 ps; every figure equals release_7's
     - 8,417.3 (top cells)
     - `release <release.rst>`_
   * - rebuild_1
     - both
     - back end of release 1.0 rebuilt from a clean checkout of commit 32fb272 on this machine, no sign-off, to count its hold buffers: lane 6,719 routed, top 5,679 after the tree and 5,800 after global routing
     - lane +70.9, top +21.6 (final reports)
     - 0
     - lane +6.5, top +5.5 at FF
     - 
     - 0 router violations at both levels; the top's 32 ECO swaps as release_8's
     - lane 9,900.3; top 8,417.3
     - `hold recovery <hold_recovery.rst>`_
   * - lane_order_1
     - ``rdo_lane``
     - clock tree stage from rebuild_1's placed lane: chains stitched along the tree; 1,933 hold buffers
     - +18.0
     - 0
     - +10.0
     - 
     - not run
     - 9,540.6
     - `hold recovery <hold_recovery.rst>`_
   * - lane_order_2
     - ``rdo_lane``
     - clock tree stage from rebuild_1's placed lane: one leaf buffer's flops by distance, slew repair after the stitch; 2,065 hold buffers
     - +42.0
     - 0
     - +10.0
     - 
     - not run
     - 9,558.5
     - `hold recovery <hold_recovery.rst>`_
   * - lane_order_3
     - ``rdo_lane``
     - clock tree stage from rebuild_1's placed lane: and a 20 ps input minimum; 1,482 hold buffers
     - +42.0
     - 0
     - +10.0
     - 
     - not run
     - 9,516.0
     - `hold recovery <hold_recovery.rst>`_
   * - lane_order_4
     - ``rdo_lane``
     - clock tree stage from rebuild_1's placed lane: and the gates with trees on earlier taps; 1,702 hold buffers
     - +41.3
     - 0
     - +10.0
     - 
     - not run
     - 9,532.3
     - `hold recovery <hold_recovery.rst>`_
   * - lane_order_5
     - ``rdo_lane``
     - clock tree stage from rebuild_1's placed lane: and the input registers' leaves on earlier taps; 1,106 hold buffers
     - +32.3
     - 0
     - +10.0
     - 
     - not run
     - 9,490.4
     - `hold recovery <hold_recovery.rst>`_
   * - lane_order_6
     - ``rdo_lane``
     - clock tree stage from rebuild_1's placed lane: lane_order_5 with a 0 ps input minimum; 1,766 hold buffers
     - +32.3
     - 0
     - +10.0
     - 
     - not run
     - 9,538.5
     - `hold recovery <hold_recovery.rst>`_
   * - lane_order_7
     - ``rdo_lane``
     - clock tree stage from rebuild_1's placed lane: lane_order_5 with a quarter of the taps' distance weight; 1,610 hold buffers
     - +33.5
     - 0
     - +10.0
     - 
     - not run
     - 9,528.0
     - `hold recovery <hold_recovery.rst>`_
   * - lane_order_8
     - ``rdo_lane``
     - clock tree stage from rebuild_1's placed lane: lane_order_5 with a 10 ps input minimum; 1,432 hold buffers
     - +32.3
     - 0
     - +10.0
     - 
     - not run
     - 9,514.2
     - `hold recovery <hold_recovery.rst>`_
   * - lane_order_9
     - ``rdo_lane``
     - clock tree stage from rebuild_1's placed lane: lane_order_8 without the gates' taps; 1,628 hold buffers
     - +1.4
     - 0
     - +10.0
     - 
     - not run
     - 9,528.0
     - `hold recovery <hold_recovery.rst>`_
   * - lane_order_10
     - ``rdo_lane``
     - clock tree stage from rebuild_1's placed lane: lane_order_8 with moves only up each branch; 1,053 hold buffers
     - +22.5
     - 0
     - +10.0
     - 
     - not run
     - 9,487.4
     - `hold recovery <hold_recovery.rst>`_
   * - top_order_1
     - ``cuero_rdo``
     - clock tree stage from rebuild_1's placed top: chains 4 and 5 stitched along the tree; 1,257 hold buffers
     - -114.6
     - -463.4
     - +10.0
     - 
     - not run
     - 7,847.6
     - `hold recovery <hold_recovery.rst>`_
   * - top_order_2
     - ``cuero_rdo``
     - as top_order_1, chain 4 cut open nearest its pins; 1,257 hold buffers
     - -67.6
     - -277.6
     - +10.0
     - 
     - not run
     - 7,848.0
     - `hold recovery <hold_recovery.rst>`_
   * - lane_be_6
     - ``rdo_lane``
     - routed, GDS and sign-off, from a clean clone of commit 2aa1db1: scan order, taps anywhere in the tree, 20 ps input minimum; 1,162 hold buffers
     - +46.7 (final report)
     - 0
     - +2.5 at FF
     - 
     - 0 router violations; SIGNOFF FAIL with 27 passed, only ``record`` failed (figures differ from release 1.0's record); DRC, LVS, IR 0.54%, power 53.198 mW pass
     - 9,496.6
     - `hold recovery <hold_recovery.rst>`_
   * - lane_order_11
     - ``rdo_lane``
     - clock tree stage from rebuild_1's placed lane: lane_order_10 with a 0 ps input minimum (3 threads); 1,376 hold buffers
     - +22.5
     - 0
     - +10.0
     -
     - not run
     -
     - `hold recovery <hold_recovery.rst>`_
   * - rebuild_1 flat
     - both
     - ``checks/flat_timing.py`` on rebuild_1's routed top and lane, fast corner, both modes, with the script of commit 04c8f5a (then judging an 8 ps minimum)
     -
     - 0
     - +5.5 func, +7.9 shift at FF; lane boundaries +52.8 and +55.5
     -
     - PASS; least lane input delay 27.7 ps (func) and 33.1 ps (shift)
     -
     - `hold recovery <hold_recovery.rst>`_
   * - top_order_3
     - ``cuero_rdo``
     - clock tree stage from rebuild_1's placed top with lane_be_6's views (4 threads); 1,257 hold buffers, worst path lane 7's ``scan_out[1]``
     - -165.4
     -
     - +10.0
     -
     - not run
     -
     - `hold recovery <hold_recovery.rst>`_
   * - lane_order_12
     - ``rdo_lane``
     - clock tree stage from rebuild_1's placed lane with main's settings: taps up each branch, 17 ps input minimum, every chain cut open nearest its pins; 758 hold buffers
     - +49.2
     - 0
     - +10.0
     -
     - not run
     - 9,464.3
     - `hold recovery <hold_recovery.rst>`_
   * - release_9 lane
     - ``rdo_lane``
     - routed, GDS and sign-off from a clean clone of commit 88edcb5 (``make signoff``); 1,090 hold buffers, 64,683 cells; SIGNOFF PASS, also with ``--release`` at commit 2595217
     - +58.9 (final report), +56.5 (sign-off)
     - 0
     - +8.3 (final report), +5.8 (sign-off)
     - 0 at global route
     - 0 router violations; DRC, LVS, IR 0.54% pass; 53.219 mW
     - 9,491.8
     - `release runs <release.rst>`_, `hold recovery <hold_recovery.rst>`_
   * - release_9 top
     - ``cuero_rdo``
     - routed, ECO, GDS and views on release_9's lane; 1,308 hold buffers, 44,217 cells
     - -68.7 (final report), at ``scan_out[2]`` from lane 7
     - -68.7
     - +5.0
     - 0 at global route
     - 0 router violations; sign-off in the release record
     - 8,040.5
     - `release runs <release.rst>`_, `hold recovery <hold_recovery.rst>`_
