Top spine congestion
====================

Global routing of the top at the specification's 12 um spine stopped in an
earlier run with GRT-0228, with about 2,250 nets crossing one cut of the
spine. Over a lane only M7 (vertical) is free for the top, so every route
along the die between the strips and the lanes' spine pins must use the
strips or the spine. These placement trials found what filled the spine and
moved it out. Each placed the top at a 12 um spine on lane views written
from the lane's global placement (``build/rdo_lane/views``), with 4 threads.

The crossing counts below count, at seven cuts across the spine, the nets
with a pin in the spine whose pins lie on both sides of the cut. They are an
upper bound of the routes along the spine, because a buffered net counts
once for every segment that spans the cut. The overflow is that of a global
route of the placed top without its clock nets, stopped after eight
congestion iterations (a probe outside the flow, so only a comparison).

.. list-table::
   :header-rows: 1

   * - Placement
     - Change
     - Crossings at x = 110, 190, 275, 360, 440, 525, 610 um
     - Overflow after 8 iterations
     - Setup WNS at SS (estimate)
   * - base
     - broadcast stage in the spine, one OR tree of eight source buses
     - 877, 1163, 1165, 1303, 1383, 1250, 692
     - not run
     - +24.2 ps
   * - rows
     - one broadcast copy per lane row, in the strips midway along the row;
       source data ORed column by column in the RTL
     - 466, 773, 816, 496, 594, 846, 680
     - 461,844
     - +21.3 ps
   * - west
     - broadcast copies at the west end of their strips, beside the
       dispatcher
     - 262, 567, 554, 502, 591, 844, 684
     - 302,657
     - +6.3 ps
   * - east
     - store command stage at the collector's end of the spine
     - 265, 569, 537, 450, 447, 706, 652
     - not run
     - -35.8 ps
   * - merge
     - each column's OR in a module of its own (``rdo_source_merge``),
       placed in the spine between the column's lanes
     - 275, 448, 413, 443, 450, 452, 397
     - not run
     - -98.8 ps

In the base placement, 373 broadcast nets and their repeaters crossed the
cut at 440 um, because the broadcast register sat in the spine. In the rows
placement the copies sat at x = 272 um in both strips, and the 205 nets from
the dispatcher to each copy crossed the lanes of column 1, which showed as a
vertical band of overflow over those lanes. With the copies beside the
dispatcher that band went away.

Synthesis does not keep an OR chain written in the RTL: ABC rebuilt it as
wide ORs, so the data of the eastern lanes still ran to the collector on
buses of their own (``OR5x1`` at x = 289 um feeding a repeater chain to the
collector). Each column's merge is therefore a kept module in a region of
its own. The store command stage sat at the middle of the spine while its
inputs came from the collector, so the commit bus crossed the eastern half
twice; it now sits at the collector's end.

The setup figures of the last two trials moved with the placement of the
top's reset register, not with the spine: the worst path ran from
``rst_q`` across the die into the dispatcher's round-robin mask (-98.8 ps,
about 1,000 ps of repeated wire). The dispatcher and the collector now reset
from their own register of ``rst_n``, which equals the top's.
