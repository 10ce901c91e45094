Cuero-RDO model checking
========================

Two Murphi models check the ordering of candidates against set operations and
the engine's store port before the RTL is relied on for them. They are
checked with Rumur. The message model (``model/murphi/set_protocol.m``)
follows candidates, rounds, commits, releases and inits through the
dispatcher, the engines, the lanes and the collector as messages that may be
delayed against each other. The pipeline model (``model/murphi/engine_port.m``)
follows one engine's store port cycle by cycle. Both are small on purpose,
and every cut is listed below with what it leaves out.

Running the models
------------------

You run both models with ``model/murphi/run_models.sh`` (the target
``make model`` calls it). It needs the Debian package ``rumur`` and a C
compiler, writes everything under ``build/murphi/`` and prints a line for each
step and a summary table at the end. Every configuration runs with two
threads and a limit of 300 seconds. The script exits non-zero when a tool is
missing, a model does not build, a run passes that should fail, a run fails
that should pass, a required case is not reached, or a run hits the limit.
Each configuration is a copy of the model with some constants changed, so you
can rerun one by hand from ``build/murphi/<run>.m``. The script is not part of
CI because a full run takes about 17 minutes.

The message model
-----------------

What it holds
~~~~~~~~~~~~~

The model has the coefficient skid buffer, the commit port and the init
request at its inputs, and the rate port at its output. Inside are the
dispatcher's stream, round and engine tables and its copy of the operation
table, every engine's candidates with their banks, prefetch progress, groups
in the input buffer, finished rate queue, "before" bits and hold masks, the
lane's operation table with the winner's "written" bits, and the collector's
operation queue and its view of the armed and clear reports.

Messages are groups (first and last flags, stream, ``src_set``, ``page``,
round), markers, armed and clear reports, prefetch reads, write-backs, source
reads, commit writes, copies, retires, releases and inits. Any message that
arrives in a state that does not expect it fails an assertion.

Rounds are kept relative to the current round, so that round 0 is always the
current one and round 1 the next. The model renumbers every table when a new
round starts. Engines, streams, context sets, pages and operation table
entries are symmetric types, and Rumur reduces states that differ only by a
renaming of them.

What it checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - A write-back asserts that its round slot holds no result of the same
       round instance, and a round slot is emptied only when its round is
       freed by the commit's retire or by a release. An engine never takes a
       second candidate of one round.
   * - Data of a commit
     - The source read asserts that the winner's round slot holds the page
       that the winner itself wrote in the current instance of the round.
   * - Data of a prefetch
     - Every row of every context set counts the set operations that are
       ordered and not yet written. Every candidate counts the operations
       ordered after it that change its rows. A prefetch row asserts that the
       two are equal, so it sees every set operation ordered before it and
       none after. A copy asserts the same for its source rows.
   * - Order of rates
     - Each candidate records how many last groups were dispatched before its
       own, and a rate leaving the block asserts that this count is zero.
   * - No stall
     - An invariant requires that, unless the block is drained, some rule
       inside the block is enabled, or a release or a later group that the
       dispatcher would accept can still be sent.
   * - Drain
     - In the runs with ``DRAIN_CHECK``, Rumur's liveness check proves that a
       drained block (no group, command, candidate, rate, operation or
       undecided round) is reachable from every state.
   * - Lineage
     - Every undecided result remembers whether its ``src_set`` has been
       replaced since its candidate started. The invariant requires that such
       a replacement set ``SET_HAZARD``. A demonstration run drops the excuse
       and shows the mixed set.
   * - Cases reached
     - ``cover`` properties require that the run reaches every stream open
       (``STREAM_FULL``), a full round (``ROUND_FULL``), a fifth-round first
       group waiting while the oldest round's commit is placed, a candidate
       held by one operation and waited for by the next, a copy commit, and an
       engine that holds a stale and a current candidate of one round number.

The environment sends only inputs that the dispatcher takes or makes wait,
because a dropped group or command changes nothing but a status bit. The
drop rules still run for inputs that become invalid while they wait. A
commit naming a missing engine is sent in the three-engine runs, and the rule
asserts that it is dropped.

Sizes
~~~~~

The full block cannot be explored, so every run bounds the number of
candidates alive at once (``LIVE``) and of undecided results (``RESULTS``).
The runs are chosen so that each collision appears in at least one run at the
four-engine or three-engine size. The exceptions are ``STREAM_FULL`` and
``ROUND_FULL``, which need more open candidates than those sizes allow and are
reached with two engines.

.. list-table::
   :header-rows: 1

   * - Run
     - Engines, streams
     - Bounds
     - What it is for
   * - ``order4``, ``order3``
     - 4 and 5, 3 and 4
     - 2 candidates, 2 results, 2 operation entries, one init, single-group
       candidates, two sets and two pages
     - commits, copies and inits against prefetches, holds and "before" bits
   * - ``flow4``, ``flow3``
     - 4 and 5, 3 and 4
     - 1 candidate, 3 results, 1 entry, two-group candidates, one set and one
       page, rates held back by the rate port
     - streams, rounds, fifth-round wait, rate order, credits
   * - ``wrap3``
     - 3 and 4
     - 2 candidates, 5 results, one set and one page
     - round numbers reused while an older candidate of the same number is
       still in its engine
   * - ``full2``
     - 2 and 3
     - 3 candidates, 3 results, two-group candidates
     - ``STREAM_FULL`` and ``ROUND_FULL``, with the drain check
   * - ``mixed2``
     - 2 and 3
     - as ``order4``
     - all ordering features with the drain check

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Seconds
   * - ``order4``
     - pass
     - 1,167,761
     - 4,671,102
     - 188
   * - ``order3``
     - pass
     - 1,169,816
     - 5,429,267
     - 120
   * - ``flow4``
     - pass
     - 1,721,942
     - 8,056,894
     - 161
   * - ``flow3``
     - pass
     - 949,781
     - 4,868,820
     - 58
   * - ``wrap3``
     - pass
     - 177,776
     - 882,777
     - 25
   * - ``full2``
     - pass
     - 618,864
     - 3,647,459
     - 55
   * - ``mixed2``
     - pass
     - 828,211
     - 3,209,662
     - 139

The seconds are wall time with two threads on the project machine. Every
``cover`` property of each run was reached.

Rules removed
~~~~~~~~~~~~~

Each rule below is needed. With it removed, the model gives the failure
shown, on a two-engine or three-engine configuration within a few seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule removed
     - Failure
   * - ``cex_decide``
     - a round stops being undecided when its commit is placed
     - a release accepted after the commit frees the round, and the commit's
       retire frees it again
   * - ``cex_winner_tag``
     - the commit's ``src_set`` and ``page`` must match the winner's
     - the source read streams a page that the winner never wrote
   * - ``cex_written``
     - only the youngest candidate of a round sets its engine's "written" bit
     - a stale candidate's write-back releases the commit, and the source read
       finds the slot empty
   * - ``cex_retire_race``
     - the lanes clear an entry before the dispatcher reuses it
     - a new marker reaches a lane that still holds the entry
   * - ``cex_stale_status``
     - the dispatcher frees an entry only after the collector sees it low
     - the collector starts the next operation in that entry on the old armed
       and clear reports, before its winner is written back
   * - ``cex_zombie``
     - no first group of the next round while a candidate is open
     - the open candidate can never close, and the block stalls
   * - ``cex_before``
     - "before" bits
     - a prefetch ordered before an init reads the init's rows
   * - ``cex_hold``
     - holds of later candidates
     - a candidate sent after the commit handshake reads the old rows
   * - ``cex_init_hazard``
     - ``SET_HAZARD`` on an init
     - an init replaces a set that an undecided round started from, unflagged
   * - ``cex_mixture``
     - every excuse (shows the mixture that ``SET_HAZARD`` warns of)
     - set 1 ends with the other pages copied from set 0 and one page derived
       from the old set 1

One further rule was tried and is not needed at these sizes. With
``COMMIT_RESULT`` testing only that the engine holds a candidate of the round
(open or not), no property fails, because the quantizer can always send the
open candidate's last group. The operation then waits for input, though, so
the model keeps the stricter rule below.

The pipeline model
------------------

What it holds
~~~~~~~~~~~~~

One engine and its store port, advanced by one rule per clock edge. Each
edge takes one input from every neighbour: the broadcast (nothing, a
single-group candidate with its round and whether its rows are held, or a
marker saying whether the winner is in this engine and whether the marker
changes the rows of the candidates still prefetching), one lane store command
(commit write, copy read, source read or retire), whether the group being
priced finishes, whether a finished rate leaves, and whether mode decision
frees a round. The collector starts the oldest operation once the engine
reports it armed and clear. A copy write follows its copy read by exactly two
cycles, as the sequencer sends it.

Inside are the two banks, the input buffer of two groups, the candidate
descriptors, the held prefetches outside the arbiter, the arbiter with lane
commands above write-backs above prefetches, the request register, the
macro stage, the fill of the free bank from the macro output, the operation
entries with their "before" bits and hold masks, the finished rate queue with
the count of candidates in pricing, and the winner's "written" bit, set when
the last write-back row reaches the macro.

What it checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - A held prefetch never blocks a write-back
     - An error is raised in any cycle in which a write-back row waits and
       the port grants nothing.
   * - Armed and clear is reached
     - Rumur liveness: from every state, a state is reachable in which every
       armed entry is clear or running.
   * - A prefetch row reaches the cache three cycles after its grant
     - The row's age is kept through the request register and the macro and
       checked as the bank is filled.
   * - One request uses the port in a cycle
     - A lane command that meets a due copy write, or a port blocked by a held
       prefetch, fails an assertion. A copy write asserts that the macro
       output is its own copy read.
   * - The source read follows the write-back
     - A source read of the winner's slot asserts that the winner's "written"
       bit is set.
   * - The engine drains
     - Rumur liveness: an empty engine is reachable from every state.

Sizes and results
~~~~~~~~~~~~~~~~~

The run ``port`` uses one operation entry, one row per page and one lane
store command per operation, with two rounds and four descriptors. It
passes with 313,582 states and 9,293,144 rules fired in 240 seconds. Eight
rows, four entries and the full command stream of an operation were beyond
the time limit. They only lengthen the same sequences, since every row of a
prefetch or write-back takes the same path through the port.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule removed
     - Failure
   * - ``cex_held_prefetch``
     - held prefetches wait outside the arbiter
     - a held prefetch sits in the request register beyond three cycles, and
       from there it blocks the winner's write-back (the DR-2 deadlock)
   * - ``cex_descriptors``
     - a fourth candidate descriptor
     - the engine takes a fourth candidate while the oldest one still waits
       for its write-back

Decisions
---------

The models use the decisions below. Decisions 1, 2, 4, 5, 6, 9 and 10 each
have a run above that fails without them. Every decision is now a rule of
the specification and is in the RTL. The testbench replays each
counterexample run at the ports (run ``replay``) and checks each decision
that the RTL had to take up (run ``rules``).

#. A commit decides its round when the dispatcher places it. From then on a
   commit or release of that round is flagged ``COMMIT_ROUND``. The round is
   freed only at the retire. The specification (Cuero-RDO specification,
   section Flow of a commit) frees the round at the retire but never says
   when it stops being undecided.
#. The dispatcher records ``src_set`` and ``page`` of every candidate's first
   group per engine and round, and flags a commit whose fields differ from
   them with ``COMMIT_RESULT``. The rate word carries the last group's tag,
   whose ``src_set`` and ``page`` are not used, so mode decision can name the
   wrong page.
#. ``COMMIT_RESULT`` also flags a winner whose last group has not been
   dispatched. Otherwise the operation waits for quantizer input, which the
   specification (section Why the order holds) rules out.
#. The "written" bit of an engine and round is set only by the write-back of
   the youngest candidate of that round in the engine. An older candidate of
   a freed round with the same number may still be writing back, and the
   specification (section Flow of a commit) lets its last write-back row set
   the bit after the new candidate has cleared it.
#. The dispatcher frees an operation table entry, and the commit's round,
   only after the collector has seen ``status_armed`` of that entry low in
   every lane. This covers both the retire reaching the lanes before a new
   marker for the entry and the collector never acting on the old entry's
   armed and clear reports.
#. A first group of the next round while any candidate is open is a
   ``ROUND_ORDER`` breach and is dropped. Otherwise the open candidate can
   never close, its engine is lost until reset, and a full round can no
   longer be placed.
#. A first group of the current round after that round has been decided is a
   ``ROUND_ORDER`` breach.
#. A fifth-round first group waits until the older round of its number is
   freed, that is until its commit retires or its release is taken.
#. ``SET_HAZARD`` is also set by an init of a set from which an undecided
   round started. The mixture is the same as for a copy commit.
#. An engine needs four candidate descriptors (one waiting for its
   write-back, one pricing and two in the input buffer), or the write-back
   must keep its round and page in a register of its own.
#. Two undecided rounds that start from one set and page and both commit it
   keep only the later winner's page. This follows from the order as
   specified and is not flagged.

What the models leave out
-------------------------

* Lanes are collapsed into one. Markers reach every lane in the same cycle
  and the collector ANDs their reports, so the lane boundary changes no
  order. The merge of eight lane rate streams is not modelled.
* The round-robin pointer is replaced by any eligible engine, which covers
  every choice the pointer can make. Input credits return at once.
* Priority between a marker and a group in one cycle is not modelled. Both
  orders are explored.
* The message model has no timing. Pipeline latencies are arbitrary delays,
  which covers every fixed latency, except where a decision above requires
  an order.
* Bounds: at most three candidates, five results and two operation entries at
  once, one init per run, a skid buffer of one group, two-group candidates
  at most, two context sets of two pages, and a prefetch of one or two
  parts. ``STREAM_FULL`` and ``ROUND_FULL`` are reached only in ``full2``
  (two engines).
* The pipeline model has one operation entry, one row per page, single-group
  candidates and no copy of more than one row per operation.
* Pricing arithmetic, the binarizer and the rate values are not modelled.
