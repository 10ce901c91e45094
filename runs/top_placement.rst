Top placement
=============

The top was synthesized with its lanes as black boxes and placed around eight
abstracts of the placed lane, whose timing views are placement estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause and fix
   * - top 3
     - global placement diverged
     - blockages over the lanes trapped the unit regions; added after global
       placement instead
   * - top 4
     - detailed placement failed
     - 371 repair buffers over the lanes, far from any row; the legalizer may
       now move cells further
   * - top 5
     - detailed placement failed
     - 36 cells outside the small regions; region boxes snapped to sites and
       rows
   * - top 6
     - WNS -3,147.6 ps
     - the lane views carried clock-tree arcs of an untreed clock; dropped
   * - top 7
     - global placement diverged
     - regions packed to 60%; 45% works
   * - top 8
     - placed, WNS -1,339.3 ps, TNS -955,778 ps
     - see below

The side strips were widened to 30.24 um (west) and 40 um (east) after the
dispatcher, spread along a 13 um strip, read about -2.56 ns. The die is
729.472 x 410.6 um with 12.096 um channels.

The worst path of top 8 runs from the collector's commit command register to
the dispatcher's decision logic with no register between, across about
690 um of die::

    -1339.3 ps  u_collect/command[13] -> u_dispatch/holds_head[8]
     -448.5 ps  u_dispatch/skid_tag[0][31] -> u_dispatch/holds_head[8]
     -386.1 ps  u_collect/head_lane[1] -> order-queue clock-gate enables

Every lane interface meets, the lane-to-collector rate route included
(+245.8 ps at the OR of ``cs_valid``). A repair trial on a scratch copy
(Vt swaps and 101 buffers) took WNS to -894.5 ps, so the fix is in the RTL: a
register on the commit command at the dispatcher's side, the head's
eligibility worked out a cycle earlier, and registered order-queue gate
enables. The far lanes' broadcast inputs see a 1,388 ps slew that no limit
catches yet.

Not run: global routing, clock tree.
