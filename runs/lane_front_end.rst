Lane front end
==============

The lane was synthesized with ORFS (``SYNTH_HIERARCHICAL = 1`` with the
engines kept apart, ``-noabc``, an empty adder map, ``DFFHQx4`` barred) and
placed on the two-column floorplan. Runs 1 to 4 followed the RTL while it
was still changing. Run 5 repeats run 4 on the final scripts.

The first synthesis gave 63,596 cells and 11,782 flip-flops a lane, against
the plan's 26,000 and 10,200::

    cells 63596 flops 11782 macros 8
    logic_area_um2 8150.6 scan_sized_area_um2 9009.5 macro_area_um2 5617.9
    slvt_cells 6609 slvt_share_pct 10.4

Engines per lane stay at 4. Three engines would come nearer 26,000 cells
(about 48,000), but the customer's 64 SRAMs and 32 bins per cycle need four,
and three cannot show 80% of 32 bins per cycle. About 6,100 of the cells are
inverters behind the QN-only scan flops, and the cache read multiplexers are
most of the rest of each engine.

After detailed placement no setup endpoint fails at SS (ideal clocks). The
worst paths are the lane's output pins through the QN inverter and the port
buffer (+106.5 ps in run 5), then the write-back row select into the store
request register (+324 ps) and the price lookup into E4 (+337 ps). Hold
fails at FF on the high-half SRAM write data, 42 ps against the 58 ps the
macro needs, which the clock tree's early SRAM tap is meant to cover.

Not run: clock tree, routing, DRC, scan stitching.
