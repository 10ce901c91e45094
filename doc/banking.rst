Cuero-RDO context store banking
===============================

Every bin engine owns one context store, ``rdo_ctx_store``, of 256 rows of
128 bits. The store is built from two ``fakeram_256x64`` macros, each in its
own ``rdo_sram_256x64`` wrapper, that share the clock, the enable, the write
enable and the address. The low macro (``u_low``) holds bits [63:0] of every
row and the high macro (``u_high``) bits [127:64]. A lane has four engines
and so eight macros, and the block has 64.

The store was first planned on one 256x128 macro (``fakeram_256x128``). That
shape is withdrawn, and ``flow/macros/check_withdrawn.py`` fails any netlist
that uses it. Two 256x64 macros on one address keep everything that the
engine relies on: 256 rows, a whole 128-bit row in one access, one access
each cycle, and read data on the macro output in the cycle after the macro
samples the request. No cycle count changes. The bench holds the rate cycle
of every timed candidate to the reference model's count, and every run
passes.

The integration notes (Cuero-RDO integration notes, section Floorplan) place
the four low halves of a lane in a column at its west edge and the four high
halves at its east edge, with each engine's band between its two macros, so
the two 64-bit halves of a row meet at the cache in the middle of the band.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Address bits
     - Field
   * - [7]
     - area, 0 for the context sets and 1 for the round slots
   * - [6:5]
     - context set (area 0), or round modulo 4 (area 1)
   * - [4:3]
     - page
   * - [2:0]
     - row within the page

Row ``r`` of an area (address bits [4:0]) holds contexts ``4r`` to
``4r + 3``, context ``4r + i`` at bits ``[32i+31:32i]``. The low macro
therefore holds contexts ``4r`` and ``4r + 1`` and the high macro contexts
``4r + 2`` and ``4r + 3``. A page is eight rows, or 32 contexts.

Each request forms its address as follows.

.. list-table::
   :header-rows: 1

   * - Request
     - Address
     - Taken from
   * - prefetch row
     - ``{0, src_set, page, row}``
     - the bank's ``src_set`` and page, kept from the cycle the bank is given
   * - write-back row
     - ``{1, round, page, row}``
     - the bank's round and page, kept until the grant of its last row
   * - commit or init write, copy read, copy write
     - ``{0, cw_set, cw_row}``
     - the lane's ``cw`` pins
   * - source read
     - ``cr_addr``, which the collector sends as ``{1, round, page, row}``
     - the lane's ``cr`` pins

Candidates read only the context sets and write only their own engine's
round slots. Set operations write only the context sets, and they read a
round slot only in a source read.

Store port
----------

The store has one port, so one row is read or written in each cycle. The
arbiter in ``rdo_engine`` grants in the order that the specification gives
(Cuero-RDO specification, section Store port): a store command from the lane
first (a ``cw`` write, copy read or copy write, or a ``cr`` source read of
this engine), then a write-back row, then a prefetch row whose candidate is
not held by a set operation. A request that loses keeps its row and asks
again in the next cycle. The one request that is dropped is a ``cr`` read
that meets a ``cw`` store command at the same engine, which the top never
sends (Cuero-RDO interface, section Requests that meet).

A granted request is loaded into the request register at the end of its
grant cycle, and the macros sample it at the next edge. Read data is on the
macro output in the cycle after that. A prefetch row is written into the
cache bank at the end of that cycle, a copy write loads it into the write
row register in its own grant cycle, and a source read passes it to the
lane's ``cs_data`` register. A write-back row is read from its cache bank in
the grant cycle. Because a copy write takes the macro output of its grant
cycle, it must reach the engine exactly two cycles after its copy read.

The waveforms described below show the priority at work. In the run
``workload`` a store command met a pending prefetch row in 960 engine-cycles
and a pending write-back row in 923, a source read met a write-back row in
49 and a prefetch row in 5, and a write-back row met a prefetch row in 40.
The runs ``second``, ``replay``, ``rules`` and ``backpressure`` add copy
reads and copy writes against both. In every one of these cycles the higher
request took the port and the lower one was granted later.

Measured cycle counts
---------------------

Every count below comes from a bench run on the RTL of commit fc5c98c, with
the testbench and cases of commit 011d8af, which changes nothing under
``rtl/`` since fc5c98c. Cycle numbers are those of the testbench, and
cycle ``n`` ends at the ``n``-th rising edge of ``clk``, which samples it.
Two counts are printed by the bench. You get them from ``make bench``, or
from its bench step alone (``signoff run signoff/cuero_rdo.toml --only
design,bench``), in the log of the run ``test=workload``.

The other counts were read from waveforms. After ``make bench`` the
Verilator build command of the bench is in
``build/signoff/bench/bench/build.log.cmd``. The waveforms come from that
command with ``--trace`` added and one more source, a module bound into
``cuero_rdo_tb`` that calls ``$dumpfile`` and ``$dumpvars``. The build was
then run as ``bench +verilator+seed+1 +test=NAME +period_ns=1.25``, the
plusargs of the bench check, and every traced run passed.

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 14 16

   * - Count
     - Limit
     - Measured
     - Counted at
     - Run
   * - prefetch row, from request to cache
     - 3 cycles
     - 3 cycles. Row 0 of engine 0 in lane 0 was granted in cycle 289 and
       loaded into the request register at its end. The macros read it at
       the end of 290, and it was written into the cache at the end of 291,
       so a bin can read it from cycle 292.
     - engine nodes, waveform
     - ``workload``, phase *lone candidate*
   * - page prefetch, eight rows
     - none
     - The group reached the lane pins in cycle 286. The bank was given at
       the end of 288, the eight rows were granted in 289 to 296 and written
       into the cache at the ends of 291 to 298, and the first bin was in E1
       (with the ``credit`` pulse at the lane output) in 300. That is grants
       3 to 10, the page in the cache at the end of 12 and the first bin 14
       cycles after the group reached the pins.
     - lane pins and engine nodes, waveform
     - ``workload``, phase *lone candidate*
   * - write-back, eight rows
     - none
     - The last bin was in E3 in cycle 340. The rows were granted in 341 to
       348 and written into set 4 (round 0, page 0) at the ends of 342 to
       349, and the engine's written bit for round 0 rose at the end of 348.
     - engine nodes, waveform
     - ``workload``, phase *lone candidate*
   * - commit stream into the stores, one page
     - none
     - The first commit (round 1, winner on engine 2 of lane 7) was offered
       in cycle 454 and ``commit_ready`` rose in 458. Every lane reported the
       entry armed and clear in 461. The eight source reads reached lane 7's
       pins in 465 to 472 and ``cs_valid`` followed in 469 to 476. The eight
       writes reached every lane's pins in 481 to 488. Engine 0 of lane 0
       wrote them into both of its macros at the ends of 483 to 490, two
       cycles after each reached the pins, and every other store does the
       same because a store command takes every port at once. The retire
       reached the pins in 489, 28 cycles after armed and clear. A
       write-back of engine 0 in lane 0 that asked for the port in 487 was
       granted in 490, after the last write.
     - top ports, lane pins and engine nodes, waveform
     - ``workload``, phase *dense rounds*
   * - commit stream with the copy of the other pages
     - none
     - Armed and clear in cycle 6014, the 48 copy commands at the lane pins
       in 6018 to 6065, the eight writes in 6082 to 6089 and the retire in
       6090, 76 cycles after armed and clear.
     - lane pins, waveform
     - ``second``, phase *commit onto another set copies the other pages*
   * - rate latency, one engine
     - 6 cycles
     - 5 cycles. The last bin was in E3 in cycle 340 and ``rate_valid`` rose
       in 345. The bench prints ``FIGURE rate_latency_cycles 5``.
     - top ports (bench), engine node (waveform)
     - ``workload``, phase *lone candidate*
   * - rate latency, four engines of one lane finishing together
     - 6 cycles
     - 5 cycles. All four engines of lane 3 had their last bins in E3 in
       cycle 5517. The lane sent the oldest rate (engine 3) in 5520 and
       ``rate_valid`` rose with it in 5522. Lane 4 repeated this in 5720 and
       5725. The bench prints latency 5 for the oldest rate at each of the
       five points of the phase.
     - top ports (bench), lane pins and engine nodes (waveform)
     - ``second``, phase *four engines of one lane finish in one cycle,
       oldest on local engine 3*
   * - sustained throughput
     - at least 80% of 32 bins per cycle
     - 97.9%, from 15,725 context-coded bins in the 502 cycles between the
       transfers of rates 96 and 480 at the rate port. The bench prints
       ``FIGURE sustained_pct 97.9``.
     - top ports (bench)
     - ``workload``, phase *dense rounds*

Note that the bench itself measures only the rate latency and the sustained
throughput at the ports. Its rate latency takes the cycle of the last bin in
E3 from the cycle model, and the waveforms confirm that cycle at the points
above. The prefetch row,
page prefetch and write-back counts rest on nodes inside ``rdo_engine``
(``prefetch_grant``, ``read_prefetch``, the cache words, ``drain_grant``
and ``written``), which are neither top ports nor lane pins, and the write
cycle of a commit row is inside the engine as well. The existing bench
cannot measure these counts without a change. It checks them only as a whole,
through the cycle of every transfer at the ports against the cycle model,
under load as well as for lone candidates. To measure
them in the bench, you need a probe bound into ``rdo_engine`` that records
the grant cycle of each store request and the cycle in which the
corresponding row is written into the cache or the macros.

The counts are cycle counts of RTL simulation and rest on no timing view.
Any slack of a path into or out of the macros rests on the typical-only
Liberty view of ``fakeram_256x64`` and is an estimate.
