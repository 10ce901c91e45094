Lane outline
============

The first lane floorplan applied 53% to the core less the SRAMs, which gave
64.6% by the specification's measure (cells, taps and SRAMs over the core).
The outline now follows the specification:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - die
     - 126.576 x 184.14 um
     - 154.656 x 184.14 um
   * - utilization at floorplan
     - 64.6%
     - 53.0%
   * - setup WNS after placement, SS
     - +106.5 ps
     - +114.5 ps
   * - worst hold, FF
     - -15.8 ps
     - -15.0 ps
   * - placer's overflow estimate
     - 0.24%
     - 0.19%

The core is (scan-sized cells + SRAMs) / (0.53 - 0.0029), the second term
allowing for taps, which do not exist at synthesis. The lane is 38% wider
than the plan's 112 um because the RTL is larger than planned, and the top
grows with it.
