Top back end
============

``top_be_2`` took the top from synthesis to the clock tree, and on to global
and detailed routing, on the routed lane's views (``lane_be_5``), with 8
threads at commit ``5daf589`` and the region change below. Every figure rests
on the SRAM's typical-only view and on the lane's timing views, and is an
estimate.

After placement (commit ``fc5c98c``, ideal clocks) the top met setup at SS
by +0.7 ps and hold at FF by +14.5 ps, with 33,976 cells and 15.8% of them
SLVT.

.. image:: images/cuero_rdo_cts.png

The picture shows the top after its clock tree: the two rows of lanes, the
12 um spine between them, the channels and the M7 straps over the lanes.

Clock tree
----------

The trunk runs from the clock pin at the north centre down the middle channel
to the spine, with one tap per lane column and one root for the registers and
one for the clock gates on each half of the die. Delay chains then bring the
roots, the lane taps (pin arrival plus the lane's insertion delay, 229 ps at
SS and 143 ps at FF from its views) and ``aclk`` to a common arrival.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Arrivals at SS after balance
     - Delay buffers
     - After repair
   * - centre root for the sinks between the lane columns
     - 921 to 1,686 ps
     - 1,423
     - 885 setup misses (-506.6 ps); stopped
   * - west and east roots, target the latest root or lane tap
     - 687 to 849 ps
     - 277
     - 13,111 hold buffers, hold -124.2 ps, then over 50 minutes in the
       legalizer; stopped
   * - unit regions dropped before the tree
     - 600 to 647 ps (gated trees 605 to 633 ps)
     - 328
     - setup -56.1 ps, hold +9.8 ps, 6,029 hold buffers, 8 minutes

The first attempt put 28 registers from both ends of the die (the broadcast
copies beside the dispatcher and the store command stage beside the collector)
on one centre root, whose tree spread over about 700 um, and the balance
delayed every group to the latest gated tree. In the second, the gated trees
inside the unit regions ended up to 260 ps after their roots, and hold
repair could not close the scan paths between them. Tree and repair buffers
join no region, and the legalizer keeps a cell out of every region that it
does not belong to, so each buffer placed among a unit's cells was searched
for a site outside the unit (``dpl::Opendp::diamondSearch`` under
``checkRegionOverlap`` in a stack of the running legalizer). The regions
have done their work once the cells are placed, so the tree step now drops
them first. The trees then balanced within 47 ps and hold repair needed
6,029 buffers.

The worst setup path after the tree runs from ``rst_n`` at the north centre
to the dispatcher's register of it, about 560 um away::

    625.0 1286.9 ^ input external delay
    143.0 1429.8 ^ rst_n (in)
     73.4 1536.2 ^ wire2801/Y (BUFx16f_ASAP7_75t_SL)
    207.5 1743.8 ^ u_dispatch/rst_pin_q$_DFF_P_/D  (slew 626.6 ps)
    -56.1 slack (VIOLATED)

Its last wire is left with 626.6 ps of slew, which repair did not split, and
the dispatcher's registers are clocked 100 ps before the mean arrival that
the port budget counts from.

Global route
------------

The global route ran without the flow's repair after it
(``SKIP_INCREMENTAL_REPAIR = 1``), to save the time of a repair and a
legalization. It kept overflow through all 30 congestion iterations, the
later ones taking 5 to 9 minutes each, then dropped the wide-spacing rule of
``clknet_0_cw_clk`` (GRT-0273) and started a second round of 30, which was
still running when this record was written. It was stopped later, and the
cause of the overflow is traced in the top global routing record
(``top_routing.rst``). The router prints no overflow
count between iterations, so where the overflow stays was not read. A probe
of the same kind on the ``west`` placement of the spine trials
(``top_spine.rst``) left its overflow over the lanes beside the spine's
eastern half, where routes that find no room in the spine cross a lane, on
which the top has only M7.

Not run: detailed routing, fill, GDS, the views and the whole sign-off of
the top, and flat timing. The reset input path keeps its -56.1 ps and its
626.6 ps slew, which the skipped repair would have split.
