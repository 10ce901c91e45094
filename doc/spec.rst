Cuero-RDO specification
=======================

Cuero-RDO estimates the coding rate of candidate blocks for the mode decision
of an AVS3 encoder. It takes 4x4 coefficient groups from the quantizer,
binarizes them, prices every context-coded bin against an adaptive context
model and returns each candidate's rate in candidate order. When mode decision
commits a winner, the winner's updated contexts are written into every context
store, so that later candidates start from them.

The block is one top, ``cuero_rdo``, and eight identical hardened lane
partitions, ``rdo_lane``. Each lane holds four bin engines (the package
constant ``rdo_pkg::ENGINES``, 3 is a legal build) and eight
``fakeram_256x64`` SRAMs. All logic runs on ``clk`` at 800 MHz except the
AXI4-Lite register block, which runs on ``aclk`` at 400 MHz. The ports and
registers are specified in the interface document (Cuero-RDO interface), and
this document uses its names.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``rdo_dispatch``
     - top, west strip
     - coefficient skid buffer, stream and round tables, engine assignment,
       credits, ordering of set operations, group broadcast
   * - ``rdo_collect``
     - top, east strip
     - candidate order queue, merge of the lane rate streams, rate output,
       commit port, set operation sequencer, page buffer
   * - ``rdo_axi_regs``
     - top, north strip
     - AXI4-Lite slave, configuration and status registers, init handshake
   * - ``rdo_lane``
     - partition
     - pin registers, four engines, lane order queue, set operation table,
       commit write fan-out, source read
   * - ``rdo_engine``
     - lane
     - input buffer, binarizer, context cache, update and pricing, rate
       accumulator, store port arbiter
   * - ``rdo_binarizer``
     - engine
     - significance, greater-than-1 and greater-than-2 bins with context
       indices, one bin per cycle, and the group's bypass bit count
   * - ``rdo_ctx_cache``
     - engine
     - two banks of one page (32 contexts of 32 bits) in flip-flops
   * - ``rdo_ctx_store``
     - engine
     - context store, two ``rdo_sram_256x64`` on one address
   * - ``rdo_sram_256x64``
     - store
     - wrapper of one ``fakeram_256x64`` macro
   * - ``rdo_clock_gate``
     - any
     - wrapper of ``ICGx1_ASAP7_75t_R`` with its test enable

No synchronizer is used. ``aclk`` is derived from the same source as ``clk``
with rising edges aligned, so every crossing is a timed path.

Context model
-------------

Context word
~~~~~~~~~~~~

A context is a 32-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:20]
     - ``p_short``
     - probability that the bin is 1, in units of 1/4096, fast window
   * - [19:8]
     - ``p_long``
     - probability that the bin is 1, in units of 1/4096, slow window
   * - [7:0]
     - ``count``
     - number of updates, saturating at 255

Update
~~~~~~

Each context-coded bin ``b`` updates its context as follows, with
``s_short = 4`` and ``s_long = 5`` while ``count < 32``, else ``s_long = 7``::

    p_short' = b ? p_short + ((4096 - p_short) >> s_short) : p_short - (p_short >> s_short)
    p_long'  = b ? p_long  + ((4096 - p_long)  >> s_long)  : p_long  - (p_long  >> s_long)
    count'   = min(count + 1, 255)

Both windows stay within 0 to 4095.

Pricing
~~~~~~~

The price of a bin is taken from the context value before its update. The
mean is ``p_mean = (p_short + p_long + 1) >> 1``. The probability of the coded
value is ``q = b ? p_mean : 4096 - p_mean``, clamped to 4095, and the price
is ``COST[q >> 6]``, where::

    COST[i] = round(-log2((i + 0.5) / 64) * 256),  i = 0 to 63

The price has 8 fraction bits and at most 11 bits (``COST[0]`` is 1792).

Binarization
~~~~~~~~~~~~

A group holds 16 levels ``level[k]`` in coding scan order, ``k = 0`` to 15,
each 12-bit two's complement at ``coef_level[12k+11:12k]``. Let
``a[k] = |level[k]|``; the level -2048 gives ``a = 2048``. The binarizer walks
``k`` from 0 to 15 and emits, for each position, one to three context-coded
bins, in this order:

.. list-table::
   :header-rows: 1

   * - Bin
     - Emitted when
     - Value
     - Context index
   * - significance
     - always
     - ``a[k] > 0``
     - ``8 * nz_prev + (k >> 1)``, where ``nz_prev`` is ``a[k-1] > 0`` (0 at ``k = 0``)
   * - greater-than-1
     - ``a[k] > 0``
     - ``a[k] > 1``
     - ``16 + 4 * (k >> 3) + min(g1, 3)``, where ``g1`` counts the earlier
       greater-than-1 bins of value 1 in the group
   * - greater-than-2
     - ``a[k] > 1``
     - ``a[k] > 2``
     - ``24 + 4 * (k >> 3) + min(g2, 3)``, where ``g2`` counts the earlier
       greater-than-2 bins of value 1 in the group

A group therefore has 16 to 48 context-coded bins. Context indices address
one page of 32 contexts.

The bypass bits of a group are one sign bit for each ``a[k] > 0`` and, for
each ``a[k] > 2``, the order-0 Exp-Golomb length of ``r = a[k] - 3``, which is
``2 * floor(log2(r + 1)) + 1``. A group has at most 16 * 22 = 352 bypass bits.

Rate
~~~~

A candidate's rate is the sum over its groups of ``256 * bypass_bits`` and the
prices of all its context-coded bins, 27 bits unsigned with 8 fraction bits,
saturating at ``2**27 - 1``. The saturation is applied after every addition.

The reference model (``model/rdo_model.py``) implements this arithmetic bit for
bit and is the arbiter of any doubt.

Candidates, rounds and streams
------------------------------

A candidate is a sequence of groups on one stream, from a group with the
first-group flag to a group with the last-group flag (a single-group
candidate carries both). The tag fields are given in the interface document.
A round is the set of candidates that one decision of mode decision chooses
among. Rounds are numbered modulo 4 in the tag.

The quantizer must keep to these rules. The dispatcher checks each one, sets
the status bit named, and drops the offending group.

.. list-table::
   :header-rows: 1

   * - Rule
     - Status bit
   * - A first group belongs to the current round or the next one (modulo 4).
       A later group belongs to the current round.
     - ``ROUND_ORDER``
   * - A first group arrives on a stream with no open candidate. A later group
       arrives on a stream with an open candidate.
     - ``STREAM_ORDER``
   * - A round has at most as many candidates as there are engines.
     - ``ROUND_FULL``
   * - At most as many streams are open as there are engines.
     - ``STREAM_FULL``

After a reset the first group of any round number starts that round. A first
group of round ``r + 1`` while round ``r + 1 - 4`` (the same number) is still
undecided is a fifth round: it is not a breach, and it waits in the skid
buffer until that round is decided.

Engine assignment
~~~~~~~~~~~~~~~~~

The dispatcher looks at the head of its skid buffer once per cycle. A first
group is given the lowest-numbered eligible engine at or after the round-robin
pointer, which then moves to the engine after it. An engine is eligible when
it exists, has no open candidate, has at least one input credit and holds no
undecided result of the group's round. A later group goes to its stream's
engine and needs one credit of that engine. If the head cannot be dispatched
it waits, and nothing behind it passes.

The rules above guarantee that an eligible engine exists for every legal first
group once the engines drain their input, and that an engine never holds
groups of two open candidates.

Order
~~~~~

The dispatcher is the ordering point. A candidate's place in the order is the
cycle in which its first group leaves the skid buffer for an engine. A set
operation (commit or init) takes its place in the cycle in which the
dispatcher issues its marker. A group that is still in the skid buffer when a
marker is issued follows that set operation.

The candidate order for rates is different. It is the order in which the
candidates' last groups leave the skid buffer, because every candidate ahead
of a waiting rate must be able to finish without further input. Rates leave
the block in that order.

Memories and banking
--------------------

Each engine owns one context store of 256 rows of 128 bits (eight sets of 128
contexts), built from two ``fakeram_256x64`` on one address. The withdrawn
256x128 shape is used nowhere.

.. list-table::
   :header-rows: 1

   * - Item
     - Layout
   * - address
     - ``{set[2:0], row[4:0]}``
   * - row
     - contexts ``4*row`` to ``4*row + 3``; context ``4*row + i`` at bits
       ``[32i+31:32i]``; the low macro holds bits [63:0] (contexts ``4*row``
       and ``4*row + 1``)
   * - page
     - rows ``8p`` to ``8p + 7``, contexts ``32p`` to ``32p + 31``
   * - context sets
     - sets 0 to 3, equal in every store, written only by commits and inits
   * - round slots
     - sets 4 to 7, private to the engine; a candidate of round ``r`` writes
       its result page into set ``4 + r``, at its own page's rows

A candidate uses the one page given by its tag. At its first group the engine
prefetches the page's eight rows from ``src_set`` into the free cache bank.
After its last bin the engine writes the bank back to its round slot. While
one bank prices, the other is written back and refilled, so a dense candidate
of one group sees no bubble.

Store port
~~~~~~~~~~

The store has one port, so at most one row is read or written each cycle. The
port arbiter grants in this priority:

1. a commit write, copy step or source read from the lane (the sequencer
   never sends two to one store in a cycle),
2. a write-back row,
3. a prefetch row, unless the candidate is held by a set operation.

A granted request is loaded into the request register at the end of the grant
cycle. The macro samples it at the next edge. Read data is written into the
free bank at the edge after that, straight from the macro output, so a
prefetch row reaches the cache two cycles after its request register is
loaded. The limit is three cycles. A write-back row is read from the bank in
the grant cycle into the request register. A held prefetch waits outside the
arbiter, so write-backs pass it.

Engine pipeline
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E1
     - binarizer emits one bin: value, context index, bank, first bin of a
       group (with the group's bypass count), last bin of a candidate
   * - E2
     - read the addressed context from the bin's bank into the E2 register
   * - E3
     - forwarding mux (the previous E3 result when the index and bank are
       equal), update of both windows and the count, cache write, price lookup
   * - E4
     - accumulate price and bypass bits; at a candidate's last bin, load the
       finished rate register and clear the accumulator

E3 to E3 is the only single-cycle loop. A bin in E2 reads the cache as written
by the bin two ahead of it, and the forwarding mux supplies the bin one ahead.

The input buffer holds two groups. A credit returns to the dispatcher when a
group leaves the buffer for the binarizer. The binarizer starts a candidate's
first group only when the candidate's bank is filled and the finished rate
queue (two entries) has a free entry counting candidates already in E1 to E4.

Set operations
--------------

A set operation changes one context set in every store. There are two kinds.

.. list-table::
   :header-rows: 1

   * - Kind
     - Source
     - Rows changed in the target set
   * - commit
     - commit port
     - the winner's page; all 32 rows if ``target_set`` differs from ``src_set``
   * - init
     - ``INIT_CMD`` register
     - all 32 rows

A release (commit port, kind 0) changes no row. It frees the round at once
when the dispatcher takes it.

Flow of a commit
~~~~~~~~~~~~~~~~

1. The collector latches ``commit_cmd`` and passes it to the dispatcher.
2. The dispatcher checks it (status bits ``COMMIT_ENGINE``, ``COMMIT_ROUND``,
   ``COMMIT_RESULT``, ``SET_HAZARD`` in the interface document). A checked
   commit gets a free entry of the four-entry operation table, and the
   dispatcher issues its marker on the group broadcast, in place of a group.
   A commit that fails a check other than ``SET_HAZARD`` is dropped.
3. Only then does ``commit_ready`` rise for one cycle. A group accepted on the
   coefficient port in or after that cycle follows the commit.
4. Each lane records the marker in its copy of the operation table. For every
   candidate already accepted whose prefetch is not finished and reads a row
   that the operation changes, the lane marks the entry as waiting. Every
   later candidate whose prefetch reads a changed row is held until the entry
   retires.
5. The collector starts the operation when it is the oldest, every lane
   reports the entry armed and clear (no earlier prefetch waiting), and the
   winner's lane reports the winner's round slot written back.
6. If ``target_set`` differs from ``src_set``, every store copies the 24 rows
   of the other pages from ``src_set`` to ``target_set``, one copy-read and
   one copy-write step per row.
7. The collector reads the winner's eight rows from its round slot into the
   page buffer, then writes them to the target set of every store.
8. The collector sends a retire for the entry. The lanes release the held
   prefetches, and the dispatcher frees the round: every engine may take a
   candidate of that round number again.

An init follows steps 2 to 8 with a constant row of four ``INIT_WORD`` copies
written to all 32 rows and no copy or read steps. It frees no round.

Why the order holds
~~~~~~~~~~~~~~~~~~~

A candidate ahead of the marker reads its rows before they change, because the
operation waits for its prefetch. A candidate behind the marker reads them
after they change, because it is held until the retire, which follows the last
write on the same in-order bus. An operation waits only for prefetches and
write-backs, which need no further input. A held prefetch never blocks a
write-back. So every operation finishes.

Mode decision must commit only a candidate whose rate it has received. A
commit of a round in which the named engine holds no result is flagged
(``COMMIT_RESULT``) and dropped.

A commit whose ``target_set`` differs from ``src_set`` replaces the other 24
rows too. If another undecided round has started from ``target_set``, the
status bit ``SET_HAZARD`` is set and the commit still runs. Mode decision must
avoid this case, since that round's winner would later be combined with rows
that it did not start from.

Rate path
---------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - the candidate's last context-coded bin is in E3
   * - 1
     - E4 accumulates and loads the finished rate register
   * - 2
     - the lane selects the rate of the oldest candidate into its output register
   * - 3
     - the collector merges it into the output register
   * - 4
     - ``rate_valid`` is high with the rate word

The rate latency is 4 cycles for a candidate with none earlier pending, and
the limit is 6. Each lane sends its rates in candidate order, taken from the
last-group flags on the broadcast, so a rate never waits behind a younger one
of its own lane, even when all four engines finish in the same cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns
     - dispatcher, collector, lanes
   * - ``aclk``
     - 2.50 ns
     - ``rdo_axi_regs``; rising edges aligned with every second ``clk`` edge
   * - shift
     - 10 ns on both
     - scan chains, one set per clock domain

Resets are synchronous and active low, and no flip-flop has an asynchronous
reset. Data registers (levels, cache, page buffer, rate words) have no reset.

``rst_n`` is registered once at the top. The top's ``clk`` logic is reset from
that register, one cycle after ``rst_n`` is sampled low, and the lanes one
cycle later again, through their own pin register. The minimum length of
``rst_n`` is 8 ``clk`` cycles, which covers both stages and lets ``aclk`` see
the core's reset indicator at two of its edges.

``aresetn`` resets the AXI4-Lite slave directly and has a minimum length of 2
``aclk`` cycles.

A reset of ``clk`` alone discards every group, candidate, rate and set
operation in flight, clears the status bits and tables, aborts an init, and
leaves the SRAM contents as they are. A context set that an aborted commit or
init was writing must be initialized again. A transfer accepted in the cycle
in which ``rst_n`` is first sampled low is in flight and is discarded with the
rest. The ready outputs are low from then until the first cycle after the
reset ends, in which they may rise.

A reset of ``aclk`` alone returns the registers to their reset values and drops
the AXI transaction in flight. An init that the core has acknowledged
completes. Until the core's acknowledge and busy levels are both low, a write
to ``INIT_CMD`` is refused.

Modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift``
(``scan_en`` high, ``test_mode`` high). ``test_mode`` holds every clock gate
open.

Floorplan and clocking
----------------------

See the plan of record in the integration document (Cuero-RDO integration
notes) for outlines, pin sides, macro placement and the clock trunk. The main
sizes are derived there from the synthesized area.
