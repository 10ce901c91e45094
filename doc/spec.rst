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

Peak throughput is one context-coded bin a cycle in each engine, 32 at four
engines a lane. At least 80% of peak is sustained for full rounds of dense
one-group candidates on interleaved streams, each round released or committed
onto its winner's ``src_set``; smaller rounds, a copying commit every round
and a candidate's groups sent one after another give less.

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
   * - ``rdo_source_merge``
     - top, spine
     - OR of one lane column's source data into the merge of the columns
       west of it
   * - ``rdo_lane``
     - partition
     - pin registers, level classifier, four engines, lane order queue, set
       operation table, commit write fan-out, source read
   * - ``rdo_engine``
     - lane
     - input buffer, binarizer, context cache, update and pricing, rate
       accumulator, finished rate queue, store port arbiter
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
An engine keeps a sticky overflow bit beside its accumulator and clamps the
rate where it leaves the finished rate queue. Because every addend is
positive, the result equals saturation after every addition.

The reference model (``model/rdo_model.py``) implements this arithmetic bit for
bit and is the arbiter of any doubt.

Candidates, rounds and streams
------------------------------

A candidate is a sequence of groups on one stream, from a group with the
first-group flag to a group with the last-group flag (a single-group
candidate carries both). The tag fields are given in the interface document.
A round is the set of candidates that one decision of mode decision chooses
among. Rounds are numbered modulo 4 in the tag.

A round is started when the first group of its first candidate is
dispatched. It is undecided until the dispatcher takes its release or its
commit, and it is freed when the release is taken or, after the commit
retires, once every lane has dropped the commit's table entry. The current
round is the round started last, so it moves only when a first group
of the next round (modulo 4) is dispatched. After a reset the first group of
any round number starts that round.

The quantizer must keep to these rules. The dispatcher checks each one, sets
the status bit named, and drops the offending group. A group that breaks
several rules sets only the bit of the first one in table order. A group that
breaks a rule is dropped when it is checked; it waits for no engine, credit or
order queue entry.

.. list-table::
   :header-rows: 1

   * - Rule
     - Status bit
   * - A first group belongs to the current round while that round is
       undecided, or to the next round while no candidate is open.
     - ``ROUND_ORDER``
   * - A later group belongs to the current round (there is none before the
       first round starts) and to the round in which its stream's candidate
       was opened.
     - ``ROUND_ORDER``
   * - A first group arrives on a stream with no open candidate. A later group
       arrives on a stream with an open candidate.
     - ``STREAM_ORDER``
   * - A round has at most as many candidates as there are engines.
     - ``ROUND_FULL``
   * - A first group arrives while fewer streams are open than there are
       engines.
     - ``STREAM_FULL``, never set at three or four engines a lane: an
       earlier rule catches the group

A first group of the next round is dropped while any candidate is open,
because that candidate could then never close and would keep its engine
until reset.

A first group of the next round belongs to a fifth round if the earlier round
with the same number is not yet freed. It is not a breach.
It waits at the head of the skid buffer until the old round is freed, because
the engines' results of that round are cleared only then. The wait is decided
after the round rules and before the stream and capacity rules, so those are
checked when the wait ends.

Engine assignment
~~~~~~~~~~~~~~~~~

The dispatcher looks at the head of its skid buffer once per cycle. A first
group is given the lowest-numbered eligible engine at or after the round-robin
pointer, which then moves to the engine after it. A ``clk`` reset puts the
pointer at engine 0. An engine is eligible when
it exists, has no open candidate, has at least one input credit and has taken
no candidate of the group's round since that round was last freed. A later
group goes to its stream's engine and needs one credit of that engine. A last
group also needs a free entry in the collector's order queue (64 entries). An
entry is freed when its rate moves into the collector's output stage, which
holds two rates. If the head cannot be dispatched it waits, and nothing behind
it passes.

The rules above guarantee that an eligible engine exists for every legal first
group once the engines drain their input, and that an engine never holds
groups of two open candidates.

Order
~~~~~

The dispatcher is the ordering point. A candidate's place in the order is the
cycle in which its first group leaves the skid buffer for an engine. A set
operation (commit or init) takes its place in the cycle in which the
dispatcher issues its marker. A group that is still in the skid buffer when a
marker is issued follows that set operation. In a cycle in which the
dispatcher takes a command from the commit port or issues an init marker, it
dispatches no group. A commit takes the marker before an init waiting in the
same cycle, and the init follows in the next cycle.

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

A candidate uses the one page given by its tag. Banks are given in candidate
order, so the oldest first group in the input buffer without a bank takes the
next bank in turn once that bank's write-back has finished. A candidate held
by a set operation still takes its bank. The engine prefetches the page's
eight rows from ``src_set`` into the bank, and after the candidate's last bin
it writes the bank back to its round slot. While one bank prices, the other
is written back and refilled, so a dense candidate of one group sees no
bubble.

Each bank keeps the round, ``src_set`` and page of its candidate from the
cycle in which it is given until the grant of its last write-back row, and
the write-back takes its address from there. With the two input buffer
entries, an engine holds four candidate descriptors.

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
the grant cycle into the request register.

Prefetches run in the order in which banks were given and write-backs in
pricing order. A held prefetch waits outside the arbiter, so write-backs pass
it, but it also delays the prefetch of a younger candidate of the same
engine.

Both macros of a store are enabled only at an edge at which they sample a
granted request from the request register. At every other edge their chip
enable is low, because an enabled macro draws read power even with its write
enable low. The request register is cleared by the lane's reset, so no macro
is enabled from the fourth edge that samples ``rst_n`` low for as long as
``rst_n`` stays low, and a reset never writes a row. The testbench counts the
enabled edges of every macro and checks that none falls in a reset or in an
idle block.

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
     - read the addressed context from the bin's bank into the E2 register,
       and register the forward bit (index and bank equal to those of the bin
       ahead)
   * - E3
     - update of both windows and the count and lookup of the 11-bit price,
       each done for the E2 word and for the previous E3 result, with the
       forward bit selecting one of the two, then the cache write
   * - E4
     - add the price, and at a group's first bin ``256 * bypass_bits``, to
       the accumulator. A candidate's first bin loads the accumulator instead
       of adding to it, and its last bin writes the sum to the finished rate
       queue.

E3 to E3 is the only single-cycle loop. A bin in E2 reads the cache as written
by the bin two ahead of it, and the forward select in E3 supplies the bin one
ahead. The select sits after the update, so it stays off the loop.

The lane classifies the levels of each group once, between its ``grp_level``
pin register and the engines. An input buffer entry therefore holds the 48
bin flags and eight 6-bit bypass counts of level pairs instead of the 192
level bits. The binarizer registers the pair counts with the flags when it
loads a group and adds them in the next cycle, two cycles before E4 needs
the total.

The input buffer holds two groups. A credit returns to the dispatcher when a
group leaves the buffer for the binarizer. The binarizer starts a candidate's
first group in the cycle after the edge that writes the last prefetch row
into its bank, and only while fewer than two candidates hold a place in the
finished rate queue (two entries). A place is taken when a first group
enters the binarizer and given back when the lane takes the rate.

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

1. The collector latches ``commit_cmd`` and passes it to the dispatcher,
   which registers it again on its own side of the die.
2. The dispatcher takes a release at once, and a commit once the next entry
   of the four-entry operation table is free. The entries are allocated in a
   ring (0, 1, 2, 3, 0 and so on) to match the in-order retire. While the
   entry is in use the commit waits in the collector, and groups are still
   dispatched. The dispatcher checks the command in the cycle in which it
   takes it (status bits ``COMMIT_ENGINE``, ``COMMIT_ROUND`` and
   ``COMMIT_RESULT`` in the interface document, in that order). A commit that
   fails a check is dropped with only the first failing bit set, and a
   release is checked for ``COMMIT_ROUND`` alone. A commit that passes takes
   the entry, and the dispatcher issues its marker on the group broadcast, in
   place of a group.
3. Only then does ``commit_ready`` rise for one cycle. A group accepted on the
   coefficient port in or after that cycle follows the commit.
4. Each lane records the marker in its copy of the operation table. Every
   candidate in an input buffer whose prefetch is not finished and reads a
   row that the operation changes is marked as waiting ahead of the entry. A
   prefetch is finished at the grant of its eighth row, because the macro
   reads that row at the next edge, before any write of the operation can
   reach the store. Every later candidate whose prefetch reads a changed row
   is held until the entry retires.
5. The collector starts the operation when it is the oldest, every lane
   reports the entry armed and clear (no candidate waiting ahead of it), and
   the winner's lane reports the winner's round slot written. After a retire
   the collector ignores the entry's status until it has seen the entry's
   ``status_armed`` low, so a new operation in the entry never starts on the
   old one's status.
6. If ``target_set`` differs from ``src_set``, every store copies the 24 rows
   of the other pages from ``src_set`` to ``target_set``, one copy-read and
   one copy-write step per row.
7. The collector reads the winner's eight rows from its round slot into the
   page buffer, then writes them to the target set of every store.
8. The collector sends a retire for the entry to the lanes. The lanes release
   the held prefetches and clear the entry's waiting and hold marks in every
   candidate, so a later marker that reuses the entry cannot hold a candidate
   ordered before it.
9. Once the collector has seen the entry's ``status_armed`` low from every
   lane, it tells the dispatcher, which frees the entry and the round. Every
   engine may then take a candidate of that round number again. A marker that
   reuses the entry therefore reaches every lane after the retire, and the
   collector never acts on the old entry's reports.

A lane keeps one written bit per engine and round. The bit is 1 after
reset. It falls when a first group of that round enters the engine's input
buffer and rises at the grant of the last write-back row of the youngest
candidate of that round in the engine. An older candidate of a freed round
with the same number can still be writing back when a new one enters, and its
write-back leaves the bit low. The engine counts these candidates for each
round, at most four. A winner engine that the build does not have counts as
written.

An init follows steps 2 to 9 without copy or read steps. It writes all 32
rows of its target set with four copies of the ``INIT_WORD`` value latched
when the ``INIT_CMD`` write was accepted, and it frees no round.

Why the order holds
~~~~~~~~~~~~~~~~~~~

A candidate ahead of the marker reads its rows before they change, because the
operation waits for its prefetch. A candidate behind the marker reads them
after they change, because it is held until the retire, which follows the last
write on the same in-order bus. An operation waits only for prefetches and
write-backs, which need no further input. A held prefetch never blocks a
write-back. So every operation finishes.

Mode decision must commit only a candidate whose rate it has received. The
dispatcher keeps the ``src_set`` and ``page`` of every candidate's first group
by engine and round. A commit is flagged (``COMMIT_RESULT``) and dropped when
its engine took no candidate of the round, when that candidate's last group
has not been dispatched, or when the commit's ``src_set`` or ``page`` differs
from that first group's. An unfinished winner would make the operation wait
for quantizer input, and the rate word carries the last group's tag, whose
``src_set`` and ``page`` are not used.

A commit whose ``target_set`` differs from ``src_set`` replaces the other 24
rows too. If another round that is still undecided has dispatched a first
group whose ``src_set`` is the commit's ``target_set``, the status bit
``SET_HAZARD`` is set when the marker is issued, and the commit still runs.
The commit's own round is not checked. An init sets ``SET_HAZARD`` in the
same way when any undecided round has dispatched a first group whose
``src_set`` is the init's set. Mode decision must avoid both cases, since
that round's winner would later be combined with rows that it did not start
from.

Rate path
---------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - the candidate's last context-coded bin is in E3
   * - 1
     - E4 accumulates and writes the finished rate queue
   * - 2
     - the lane selects the rate of the oldest candidate into its output register
   * - 3
     - ``lrate_valid`` is high, and the collector's input register takes the
       rate unchanged
   * - 4
     - the collector merges it into its output stage
   * - 5
     - ``rate_valid`` is high with the rate word

The rate latency is 5 cycles for a candidate with none earlier pending, and
the limit is 6. Rates that are ready leave one a cycle while ``rate_ready`` is
high. No logic sits between the lane's output register and the
collector's input register, because the lanes are far from the collector.
Each lane sends its rates in candidate order, taken from the last-group flags
on the broadcast, so a rate never waits behind a younger one of its own lane,
even when all four engines finish in the same cycle. The lane keeps that
order in a 32-entry queue without an overflow check, because its engines can
hold at most five candidates each that wait for their rate.

Cycle tables
------------

Every latency in this document is counted in ``clk`` cycles from an event in
cycle 0. A signal is in cycle n when it is high during that cycle, and the
rising edge that ends the cycle, called the end of cycle n, samples it, so a
transfer in cycle n completes at that edge. Lane events are counted at the
lane's ports. An input is counted in the cycle in which it reaches the lane
(its pin register holds it one cycle later), and an output in the cycle in
which it leaves. Every row assumes a block that is idle apart from the event
named and the condition given.

The top registers the group broadcast and the ``cw`` and ``cr`` commands
once between the dispatcher or collector and the lane pins. The broadcast
register has one copy for each row of lanes, placed in the strip beside the
row's group pins, so that the broadcast runs along the strips and the spine
carries only the commit traffic. The dispatcher
and the collector sit at opposite edges of the die, so every signal between
them leaves a register on one side and enters a register on the other with
at most that register's reset between. The lanes'
``credit`` and ``lrate_*`` outputs go straight into the first register of the
dispatcher or collector, while ``status_armed`` and ``status_clear`` are
ANDed, and ``cs_valid`` and ``cs_data`` ORed, across the lanes in front of a
collector register. ``cs_data`` is ORed column by column in ``rdo_source_merge``,
one for each column of lanes, placed in the spine between the column's two
lanes: each merge adds its two lanes' data to the merge of the columns west of
it, so that one 128-bit bus runs along the spine to the collector.

Top
~~~

.. list-table::
   :header-rows: 1

   * - From (cycle 0)
     - To
     - Cycle
     - Condition
   * - coefficient transfer
     - dispatch decision
     - 1
     - skid buffer empty, an engine eligible, no command taken and no init
       marker in cycle 1
   * -
     - ``grp_valid`` at the lane pins
     - 3
     -
   * - ``credit`` pulse at a lane output
     - dispatch decision that can use the credit
     - 1
     -
   * - ``lrate_valid`` at a lane output
     - ``rate_valid``
     - 2
     - ``rate_ready`` high, no earlier rate pending
   * - ``commit_valid`` first high
     - command taken by the dispatcher
     - 2
     - commit port idle, table entry free
   * -
     - marker at the lane pins, ``commit_ready`` high for one cycle
     - 4
     -
   * - ``status_armed`` and ``status_clear`` of the oldest entry high at
       every lane output
     - first ``cw`` or ``cr`` command at the lane pins
     - 4
     - sequencer idle
   * - retire at the lane pins
     - dispatch decision that sees the round and the entry free
     - 7
     - ``status_armed`` of the entry low at every lane output in cycle 3
   * -
     - marker reusing the entry at the lane pins
     - 9 at the earliest
     -
   * - AXI write transfer at the ``aclk`` edge that ends cycle 0
     - ``clk`` logic sees the new ``CTRL``, ``STATUS`` or ``INIT_CMD`` value
     - 1
     -
   * -
     - ``coef_ready`` follows ``CTRL.enable``
     - 2
     - skid buffer not full
   * -
     - ``STATUS`` bits 0 to 7 cleared
     - end of 1
     -
   * -
     - dispatcher takes an ``INIT_CMD`` request
     - 1
     - write not refused
   * -
     - init marker at the lane pins
     - 4
     - table entry free, no command taken in cycle 2
   * -
     - first ``cw`` write at the lane pins
     - 11
     -
   * -
     - retire at the lane pins
     - 43
     -
   * - ``rst_n`` first low
     - ``coef_ready`` and ``commit_ready`` low
     - 1
     -
   * -
     - ``rate_valid`` low, and ``grp_valid``, ``cw_valid`` and ``cr_valid``
       low at the lane pins
     - 2
     -
   * -
     - lane outputs low
     - 3
     -
   * - ``rst_n`` first high after a reset
     - ``coef_ready`` high
     - 2
     - ``CTRL.enable`` set

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - From (cycle 0)
     - To
     - Cycle
     - Condition
   * - group at the lane pins
     - ``credit`` pulse
     - 3
     - a later group that can enter the binarizer at once
   * - first group at the lane pins
     - first prefetch grant
     - 3
     - idle engine, no other store traffic (bank given at the end of 2, rows
       granted in 3 to 10)
   * -
     - last prefetch row in the cache
     - end of 12
     -
   * -
     - first bin in E1, ``credit`` pulse
     - 14
     -
   * - last bin in E3
     - ``lrate_valid``
     - 3
     - oldest rate of the lane, a rate credit available
   * -
     - first write-back grant
     - 1
     - no lane store command (rows granted in 1 to 8)
   * -
     - written bit set
     - end of 8
     - no lane store command, youngest candidate of its round in the engine
   * -
     - ``status_clear`` of a commit naming the candidate
     - 10
     - marker already armed, nothing else waiting
   * - ``lrate_credit``
     - next ``lrate_valid``
     - 2
     - a rate waiting only for the credit
   * - marker
     - ``status_armed``
     - 3
     - ``status_clear`` rises with it when nothing waits
   * - eighth prefetch grant of a candidate waiting ahead of a marker
     - ``status_clear``
     - 2
     - nothing else waiting
   * - retire
     - ``status_armed`` and ``status_clear`` low
     - 3
     -
   * -
     - grant of a held prefetch
     - 2
     - the held candidate's bank given, port free
   * -
     - first bin of that candidate in E1
     - 13
     -
   * - ``cw`` write or copy write
     - macro write
     - end of 2
     - grant in 1, request register loaded at the end of 1
   * - ``cr``
     - ``cs_valid`` and ``cs_data``
     - 4
     -

Set operation sequencer
~~~~~~~~~~~~~~~~~~~~~~~

The collector registers the combined lane status, and in its idle step starts
the oldest operation once that entry is armed, clear and not ignored after a
retire. The commands of a step reach the lane pins two cycles after the step.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Commands
   * - idle
     - 1 at least
     - none
   * - copy (commit with ``target_set`` unequal to ``src_set``)
     - 48
     - 12 groups of copy read row a, copy read row b, copy write row a, copy
       write row b, over the 24 rows outside the winner's page in ascending
       order
   * - source read (commit)
     - 8
     - ``cr`` of address ``{1, round, page, i}``, i = 0 to 7, to the winner's
       lane and engine
   * - page fill (commit)
     - 8
     - none, until the eighth row is in the page buffer (the lane's ``cr`` to
       ``cs_valid`` latency plus 4)
   * - write
     - 8 (commit), 32 (init)
     - ``cw`` kind 0 of the page buffer rows to ``target_set``, rows
       ``page * 8 + i``, or of four copies of the init word to rows 0 to 31
   * - retire
     - 1
     - ``cw`` kind 3 with ``cw_slot``

Counted from armed and clear at the lane outputs in cycle 0, the first command
is at the lane pins in cycle 4. The retire is at the lane pins in cycle 28 for
a commit of one page, 76 for a commit with all pages and 36 for an init. The
next operation's first command can follow the retire at the lane pins by two
cycles. Once the collector's register of the combined ``status_armed`` shows
the retired entry low, it sends the entry to the dispatcher as freed, from a
register. The bus never carries a ``cw`` store command and a ``cr`` read in
the same cycle.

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
reset. Data registers (levels, cache, page buffer, rate words and the lane's
data pin registers) have no reset.

``rst_n`` is registered once at the top. The top's ``clk`` logic is reset from
that register, one cycle after ``rst_n`` is sampled low, and the lanes one
cycle later again, through their own pin register. ``coef_ready`` and
``commit_ready`` are also cleared by ``rst_n`` directly, so they fall at the
first edge that samples ``rst_n`` low. The cycle tables give the exact cycles.
The minimum length of ``rst_n`` is 8 ``clk`` cycles, which covers both stages
and lets ``aclk`` see the core's reset indicator at two of its edges.

``aresetn`` resets the AXI4-Lite slave directly and has a minimum length of 2
``aclk`` cycles.

A reset of ``clk`` alone discards every group, candidate, rate and set
operation in flight, clears the status bits and tables, aborts an init, and
leaves the SRAM contents as they are. A context set that an aborted commit or
init was writing must be initialized again. A transfer accepted in the cycle
in which ``rst_n`` is first sampled low is in flight and is discarded with the
rest. A ``clk`` reset also cancels an init request that the core has not yet
taken.

A reset of ``aclk`` alone returns the registers to their reset values and drops
the AXI transaction in flight. An init that the core has acknowledged
completes, and ``INIT_CMD`` refuses writes until it has.

Modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift``
(``scan_en`` high, ``test_mode`` high). ``test_mode`` holds every clock gate
open. In ``func`` the scan inputs carry no function, since ``scan_en`` low
holds every chain head on its functional data, and the functional timing
treats paths from the lanes' scan inputs ``scan_in[3:0]`` as false;
``shift`` times every scan input to the 2.0 ns test budget.

Modes change only between shift and capture. Each change of ``scan_en``
or ``test_mode`` must arrive at most 625 ps after a rising edge of ``clk``
and then hold for at least 10 ns (eight ``clk`` cycles), because the flow
times both ports with a setup multicycle of 8. The flops may take either
value at the edges before the eighth, so the design must not depend on what
they take there. Both
testbenches flag a change that breaks either rule.

Clock gates (``rdo_clock_gate``) hold the large registers that load on
an enable. In a lane these are the cache context words, the input buffer
entries, the binarizer's flags and pair counts, each engine's write row
register, the accumulator, the finished rate queue entries, ``lrate_rate``
and the operation table entries. At the top they are the order queue
entries, the lane rate queue entries, the page buffer rows, the two skid
buffer level entries, and the broadcast and ``cw`` stages.

Floorplan and clocking
----------------------

See the plan of record in the integration document (Cuero-RDO integration
notes) for outlines, pin sides, macro placement and the clock trunk. The main
sizes are derived there from the synthesized area.

The RTL is frozen at commit fc5c98c, and the outlines with it: the lane die is
154.656 x 184.14 um (53.0% utilization at the floorplan) and the top die
728.176 x 410.6 um. The outlines do not grow. An RTL change after the freeze
needs a reason from a report, a review or a failing test.

Rules from model checking
-------------------------

The model checking document (Cuero-RDO model checking, section Decisions)
settles further points of the set-operation protocol. They are rules of this
specification and are given in their sections: the round rules, the checks
and the freeing of an entry in Flow of a commit, ``SET_HAZARD`` for an init
in Why the order holds, the written bit of the youngest candidate in Flow of
a commit, and the four candidate descriptors of an engine in Memories and
banking. The testbench replays every counterexample of both models and
checks each rule at the ports (runs ``replay`` and ``rules``).
