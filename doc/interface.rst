Cuero-RDO interface
===================

This document gives every port and register of ``cuero_rdo`` and of its lane
partition ``rdo_lane``, with the outcome wherever two requests meet on one
address or resource. Every interface is a valid/ready handshake: a transfer
happens at a rising clock edge where both are high, and a source that raises
valid holds it, with its data unchanged, until the transfer.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1.25 ns
   * - ``aclk``
     - in
     - 1
     -
     - north
     - AXI clock, 2.5 ns, from the same source as ``clk``, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - clk
     - north
     - synchronous reset of the ``clk`` domain, active low
   * - ``aresetn``
     - in
     - 1
     - aclk
     - north
     - synchronous reset of the ``aclk`` domain, active low
   * - ``coef_valid``, ``coef_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - coefficient group handshake
   * - ``coef_level``
     - in
     - 192
     - clk
     - west
     - 16 levels, 12-bit two's complement, level ``k`` at ``[12k+11:12k]``, in coding scan order
   * - ``coef_tag``
     - in
     - 32
     - clk
     - west
     - group tag, below
   * - ``rate_valid``, ``rate_ready``
     - out, in
     - 1, 1
     - clk
     - east
     - rate handshake
   * - ``rate_data``
     - out
     - 64
     - clk
     - east
     - rate word, below
   * - ``commit_valid``, ``commit_ready``
     - in, out
     - 1, 1
     - clk
     - east
     - commit command handshake
   * - ``commit_cmd``
     - in
     - 16
     - clk
     - east
     - commit command, below
   * - ``s_axi_*``
     - both
     -
     - aclk
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``*prot``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - holds every clock gate open; 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     -
     - south
     - scan chains 0 to 3 through lanes 0 to 7 in turn (``clk``), 4 the
       top's ``clk`` registers, 5 the ``aclk`` registers

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

The flow stitches the scan chains, so in the RTL of the top and of the lane
``scan_out`` is 0 and ``scan_en`` and ``scan_in`` are unused.

Group tag
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - first group of a candidate
   * - [30]
     - last group of a candidate
   * - [29:25]
     - stream number
   * - [24:23]
     - ``src_set``, the context set that the candidate starts from
   * - [22:21]
     - ``page``, the page of contexts that the candidate uses
   * - [20:19]
     - ``round``, modulo 4
   * - [18:0]
     - opaque, returned in the rate word

Only the first group's ``src_set`` and ``page`` are used. A later group must
carry its candidate's ``round``.

Rate word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:32]
     - tag of the candidate's last group
   * - [31:27]
     - engine, ``{lane[2:0], local[1:0]}``, the lane to which the candidate's
       last group was sent and the local engine that the lane reports
   * - [26:0]
     - rate, unsigned, 8 fraction bits, saturating

Rates leave in candidate order (the order of last groups). A rate waits in the
block while ``rate_ready`` is low, and no store traffic waits for it.

Commit command
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15]
     - kind: 1 commit, 0 release
   * - [14:13]
     - round
   * - [12:8]
     - winner's engine, as in the rate word
   * - [7:6]
     - ``target_set``
   * - [5:4]
     - winner's ``src_set``
   * - [3:2]
     - winner's ``page``
   * - [1:0]
     - reserved, 0

``commit_ready`` rises for one cycle once the dispatcher has placed the
command in its order, and never before. A group whose transfer on the
coefficient port happens in that cycle or later is ordered after the command.
A group accepted earlier may be ordered either way. ``commit_ready`` rises
four cycles after ``commit_valid`` at the earliest. A commit, whether it
passes its checks or not, is taken only when the next operation table entry
is free, so ``commit_ready`` stays low while the table is full. A release is
taken at once. A commit or release of a round that is not undecided, or a
commit naming a missing engine, an engine that took no candidate of that
round, a candidate whose last group has not been dispatched, or a
``src_set`` or ``page`` other than its first group's, is accepted, flagged
and has no effect.

AXI4-Lite registers
-------------------

Every AXI output comes from a register, and cycles here are ``aclk``
cycles. A write transfers the address and data together. ``s_axi_awready``
and ``s_axi_wready`` are high together for one cycle, in the cycle after one
in which both valids are high and no write response is pending, and
``s_axi_bvalid`` follows in the next cycle. A read is accepted the same way,
with ``s_axi_arready`` high for one cycle after a cycle in which
``s_axi_arvalid`` is high and no read response is pending, and
``s_axi_rvalid`` follows in the next cycle. With ``s_axi_bready`` high, one
write is accepted at most every three cycles, and reads likewise.

Byte strobes apply to ``CTRL`` and ``INIT_WORD``. ``STATUS`` and ``INIT_CMD``
act on any write with ``wstrb`` not zero, and a write to them with ``wstrb``
0 does nothing and returns ``OKAY``. An address that is not in the table,
including ``0x01C`` and every address with ``addr[1:0]`` not 0, returns
``DECERR`` (``2'b11``), reads 0 and changes nothing. A write to a read-only
register returns ``SLVERR`` (``2'b10``) and changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52444F01
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``: ``coef_ready`` is low while it is 0 (groups in the
       skid buffer, commits and inits carry on)
   * - 0x008
     - ``CONFIG``
     - RO
     - build
     - [7:0] engines, [15:8] engines per lane, [23:16] order queue entries
   * - 0x00C
     - ``STATUS``
     - W1C
     - 0
     - sticky flags, below
   * - 0x010
     - ``INIT_WORD``
     - RW
     - 0x80080000
     - context word that an init writes
   * - 0x014
     - ``INIT_CMD``
     - W, R
     - 0
     - write: [1:0] set, starts an init; read: [31] request pending or
       acknowledged or core busy, [30] core in reset (the top's registered
       ``rst_n`` low), [1:0] set of the last accepted init
   * - 0x018
     - ``ROUNDS``
     - RO
     - 0
     - [3:0] rounds started and not yet freed (a committed round until every
       lane has dropped its table entry after the retire), [5:4] current
       round, [10:8] operation table entries in use, from marker until every
       lane has dropped the entry after its retire
   * - 0x020
     - ``RATES``
     - RO
     - 0
     - rates delivered since the ``clk`` reset, modulo 2**32
   * - 0x024
     - ``COMMITS``
     - RO
     - 0
     - set operations retired since the ``clk`` reset, modulo 2**32

Bits that the table does not name read 0 and ignore writes; an ``INIT_CMD``
write takes its set from [1:0] alone. A read shows ``STATUS`` flags and
``COMMITS`` one ``clk`` cycle after the event, and ``ROUNDS`` and ``RATES``
two cycles after it: a read accepted at the ``aclk`` edge that ends ``clk``
cycle n shows flags set and retires up to cycle n-1, and ``ROUNDS`` and rate
transfers as of cycle n-2. ``COMMITS`` counts an operation two cycles before
its retire reaches the lane pins.

A write to ``INIT_CMD`` is refused with ``SLVERR``, and sets
``INIT_REFUSED``, while the AXI side's request, the core's acknowledge or the
core's busy is high, or while the core is in reset. An accepted write latches
the set and the ``INIT_WORD`` value of that moment and raises the request.
The core takes the request, raising acknowledge and busy, and stays busy until
every lane has dropped the init's table entry after its retire. The AXI side
drops its request when it sees the acknowledge, or when it sees the core in
reset.

STATUS flags
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``ROUND_ORDER``
     - a group breaks the round order, or a first group of the next round
       arrives while a candidate is open; the group is dropped
   * - 1
     - ``STREAM_ORDER``
     - a first group arrives on an open stream or a later group on a closed
       one; the group is dropped
   * - 2
     - ``ROUND_FULL``
     - a first group would give its round more candidates than engines; dropped
   * - 3
     - ``STREAM_FULL``
     - a first group arrives while as many streams are open as there are
       engines; dropped. Never set at three or four engines a lane: an earlier
       rule catches the group
   * - 4
     - ``COMMIT_ENGINE``
     - a commit names an engine that the build does not have; no effect
   * - 5
     - ``COMMIT_ROUND``
     - a commit or release names a round that is not undecided; no effect
   * - 6
     - ``COMMIT_RESULT``
     - a commit names an engine that took no candidate of the round, or one
       whose candidate of the round is still open or started from another
       ``src_set`` or ``page``; no effect
   * - 7
     - ``SET_HAZARD``
     - at the marker of a commit with ``target_set`` unequal to ``src_set``,
       another undecided round (not the commit's own) has dispatched a first
       group from ``target_set``, or at an init marker, an undecided round has
       dispatched a first group from the init's set; the operation runs
   * - 8
     - ``INIT_REFUSED``
     - a write to ``INIT_CMD`` was refused

Bits 0 to 7 live in the ``clk`` domain and are cleared by ``rst_n``. Bit 8
lives in the ``aclk`` domain and is cleared by ``aresetn``.

Lane ports
----------

Every lane input except ``clk`` and ``test_mode`` is registered next to its
pin inside the lane, and every lane output comes from a register.
``test_mode`` goes to the clock gates without a register, because a register
on it would sit in a scan chain and close the gates during shift. The pin
registers of ``grp_valid``, ``cw_valid``, ``cr_valid`` and ``lrate_credit``
are reset, and the data pin registers, that of ``cfg_lane`` included, are
not.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``grp_valid``
     - in
     - 1
     - west
     - a group or marker for this lane
   * - ``grp_op``
     - in
     - 1
     - west
     - 0 group, 1 set-operation marker (sent to every lane)
   * - ``grp_engine``
     - in
     - 2
     - west
     - local engine of a group
   * - ``grp_first``, ``grp_last``
     - in
     - 1, 1
     - west
     - tag flags of a group
   * - ``grp_round``, ``grp_src_set``, ``grp_page``
     - in
     - 2, 2, 2
     - west
     - tag fields of a group
   * - ``grp_level``
     - in
     - 192
     - west
     - levels of a group, or the marker fields below
   * - ``credit``
     - out
     - ENGINES
     - west
     - one pulse each time a group leaves an engine's input buffer
   * - ``lrate_valid``
     - out
     - 1
     - east
     - one-cycle pulse per rate, in the lane's candidate order
   * - ``lrate_engine``, ``lrate_rate``
     - out
     - 2, 27
     - east
     - local engine and rate, held between rates
   * - ``lrate_credit``
     - in
     - 1
     - east
     - one pulse each time the collector takes a rate from this lane's rate
       queue (four entries). The lane starts with four credits and can use a
       pulse in the cycle after its pin register takes it.
   * - ``cw_valid``, ``cw_kind``
     - in
     - 1, 2
     - spine
     - store command to every engine: 0 write, 1 copy read, 2 copy write,
       3 retire. A copy write must arrive exactly two cycles after its copy
       read, because it writes the macro output of its grant cycle.
   * - ``cw_set``, ``cw_row``, ``cw_slot``
     - in
     - 2, 5, 2
     - spine
     - context set and row (store address ``{0, cw_set, cw_row}``), or the
       retired table entry
   * - ``cw_data``
     - in
     - 128
     - spine
     - row to write
   * - ``cr_valid``, ``cr_engine``, ``cr_addr``
     - in
     - 1, 2, 8
     - spine
     - source read of one row of one engine's store
   * - ``cs_valid``, ``cs_data``
     - out
     - 1, 128
     - spine
     - source read data, 0 when not valid, so the top can OR the lanes
   * - ``status_armed``, ``status_clear``
     - out
     - 4, 4
     - spine
     - per operation table entry: armed once the marker is seen, and clear
       while armed with no candidate waiting ahead of it and, for a commit
       whose winner is in this lane, the winner's round slot written
   * - ``cfg_lane``
     - in
     - 3
     - spine
     - lane number, tied at the top
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - spine
     - clock, and the top's registered reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - spine
     - scan

Marker fields in ``grp_level``: [1:0] table entry, [2] kind (0 commit, 1 init),
[4:3] target set, [6:5] page, [7] all pages, [12:8] winner's engine, [14:13]
round. The other bits are 0. An init marker changes every row of its target
set whatever bit 7 says.

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one
address or resource, as the RTL of commit fc5c98c behaves, and names the
bench run that exercises each case. A run is a testbench run
``+test=NAME``, and the phase given in italics is one that the run prints,
cut to its first words where it is long. A case marked "no test" is reached
by no run.

Store port
~~~~~~~~~~

Each engine's context store has one port. Its priority and cycle counts are
given in the banking note (Cuero-RDO context store banking, section Store
port).

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Requests
     - Outcome
     - Test
   * - a ``cw`` write, copy read or copy write, and a write-back or prefetch
       row of the same engine
     - The store command takes the port. The other row keeps its place and
       is granted in a later cycle.
     - ``workload``, ``second``, ``replay``, ``rules``, ``backpressure``
   * - a ``cr`` source read, and a write-back or prefetch row of the engine
       that it reads
     - The source read takes the port and the other row waits.
     - ``workload``, *dense rounds* (both), ``second`` and ``replay``
       (write-back)
   * - a write-back row and a prefetch row
     - The write-back row takes the port.
     - ``workload``; ``second``, *a commit right behind a candidate whose
       prefetch a write-back delays*; ``rules``
   * - a prefetch held by a set operation, and a write-back row
     - The held prefetch does not ask for the port, so write-backs pass it.
       It also holds back the prefetch of a younger candidate of the same
       engine until the retire.
     - ``replay``, *cex_held_prefetch: a held prefetch while the winner's
       write-back waits for a copy*
   * - a ``cw`` store command and a ``cr`` read to one engine in the same
       cycle, at the lane pins
     - The store command takes the port and the read is dropped, so no
       ``cs_valid`` follows. The top never sends the pair, because the
       collector sends source reads only in its read step.
     - no test (the top cannot send it)
   * - a copy write and its copy read
     - The copy write stores the macro output of its own grant cycle, so it
       must reach the lane exactly two cycles after its copy read. The
       collector sends each two rows as copy read, copy read, copy write,
       copy write.
     - ``second``, *commit onto another set copies the other pages*;
       ``replay``, *cex_mixture: a copy commit and a commit of the older
       round into one set*; ``rules``, *rule 5*

Set operations and order
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Requests
     - Outcome
     - Test
   * - a commit or init, and the prefetch of a row that it changes
     - A candidate whose first group left the skid buffer before the marker
       reads the old rows, because the operation waits until the eighth row
       of that prefetch is granted. A candidate dispatched after the marker
       is held until the retire and reads the new rows.
     - before the marker: ``second``, *a commit behind three candidates on
       every engine* and *a commit right behind a candidate whose prefetch
       a write-back delays*; ``replay``, *cex_before: a prefetch ordered
       before an init of its set*. After it: ``second``, *a candidate sent
       after the commit handshake sees the winner* and *commit onto another
       set copies the other pages*; ``replay``, *cex_hold: a candidate sent
       right after the commit handshake*; ``axi``, *a candidate behind an
       init waits for its retire*
   * - a commit and its winner's write-back
     - They use different rows, because write-backs go to round slots and
       commits to context sets. The commit starts only once the winner's
       round slot is written.
     - ``second``, *a commit waits for its winner's write-back*; ``rules``,
       *rule 1*
   * - a commit and an init
     - They run one at a time in the dispatcher's order, and the later one
       sees the earlier one's rows. When the dispatcher takes a commit or a
       release in a cycle in which an init is waiting, the command goes
       first and the init marker follows in the next cycle in which the
       next table entry is free.
     - ``second``, *a commit and an init of one set, in both orders* and
       *an init and four commits, one more than the operation table holds*.
       The same cycle: ``edges``, *a commit taken in the cycle of an init
       marker, and one cycle either side*, where a commit onto the init's
       set was taken with the init request, in the marker's cycle and one
       cycle after it. The set held the init's rows after the first two
       and the winner's page after the third, which also set
       ``SET_HAZARD``.
   * - a release and a commit of one round
     - The first that the dispatcher takes decides the round. The second is
       flagged ``COMMIT_ROUND`` and has no effect.
     - ``second``, *a release and a commit of one round*; ``replay``,
       *cex_decide: a release right behind the placed commit of its round*
   * - two commits
     - They run in the order taken, so a later commit onto the same rows
       overwrites an earlier one.
     - ``second``, *two commits onto one page take effect in order*
   * - a commit with ``target_set`` unequal to ``src_set``, and another
       undecided round that started from ``target_set``
     - ``SET_HAZARD`` is set and the commit runs. An init of a set that an
       undecided round started from does the same.
     - ``second``, *SET_HAZARD: commit onto the source set of another
       undecided round*; ``rules``, *rule 4*
   * - a group in the skid buffer and a commit or init marker
     - The group is ordered after the operation (see Commit command above).
     - ``second``, *fifth round waits in the skid buffer for the oldest
       commit* and *a round's next first group in every cycle around its
       commit's retire*; ``replay``, *cex_hold*
   * - a marker that reuses a table entry, and that entry's retire
     - The dispatcher reuses an entry only after every lane has dropped it,
       so the marker reaches each lane after the retire. A lane that saw
       both in the same cycle would keep the entry valid with the marker's
       fields.
     - ``replay``, *cex_stale_status*; ``rules``, *rule 6*. The same cycle:
       no test (the top cannot send it).
   * - a new round's first group, and an engine at the round-robin pointer
       whose two input slots are taken
     - The group goes to the next eligible engine, because an engine with
       no input credit is not eligible (specification, section Engine
       assignment). The pointer then moves past the engine that took it.
     - ``credit``, *a new round's first group passes over an engine whose
       input buffer is full*, at three pointer positions

AXI4-Lite
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Requests
     - Outcome
     - Test
   * - a read and a write of one register accepted at the same ``aclk``
       edge
     - The read returns the value before the write.
     - ``axi``, *a read and a write of one register in one cycle*
       (``INIT_WORD`` and ``CTRL``)
   * - a second write while a write response is pending, or a second read
       while a read response is pending
     - The slave accepts a write only while no write response is pending,
       so the second write waits until the response is taken, and writes
       take effect in order. Reads behave the same way.
     - no test (the testbench issues one access at a time)
   * - a ``STATUS`` write that clears a bit, and the core setting that bit
       in either ``clk`` cycle of the same ``aclk`` cycle
     - The bit stays set, because the clear acts in the first ``clk`` cycle
       only and a bit set in that cycle wins.
     - ``edges``, *a STATUS clear while the core sets the bit, in each clk
       cycle around it*, with ``COMMIT_ROUND`` set at the edge that
       accepted the write (cleared) and at each of the three edges after
       it (kept)
   * - an ``INIT_CMD`` write while an init is requested, acknowledged or
       running, or while the core is in reset
     - The write returns ``SLVERR``, sets ``INIT_REFUSED`` and starts
       nothing.
     - ``axi``, *INIT_CMD refused while an init is pending*; ``resets``,
       *INIT_CMD refused while the core is in reset*; ``handshake``, *DR-5
       INIT_CMD refused after aresetn until the core is idle*; ``edges``,
       *a commit and an INIT_CMD access in the first cycle after rst_n*
       (at the last ``aclk`` edge that sees the core in reset)
   * - a change of ``INIT_WORD`` while an init runs
     - The init writes the value latched when its ``INIT_CMD`` write was
       accepted.
     - ``handshake``, *DR-5 every set still holds its own word*, where
       ``aresetn`` returns ``INIT_WORD`` to its reset value during each
       init. A write to ``INIT_WORD``: ``edges``, *INIT_WORD written while
       an init runs*, 8 and 32 cycles after the ``INIT_CMD`` write, with
       ``INIT_CMD`` read busy in the same cycle.

Resets in mid-transfer
~~~~~~~~~~~~~~~~~~~~~~

The reset tests against the requirement are listed in the integration notes
(Cuero-RDO integration notes, section Reset tests).

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Requests
     - Outcome
     - Test
   * - a coefficient transfer in the cycle in which ``rst_n`` is first
       sampled low
     - The transfer happens, because ``coef_ready`` falls only after that
       edge, and the group is discarded with the rest.
     - ``resets``, *both resets in mid-traffic with a commit running*
   * - a commit transfer in the cycle in which ``rst_n`` is first sampled
       low
     - The command is taken and discarded in the same way.
     - ``edges``, *a commit transfer in the cycle in which rst_n is first
       sampled low* (the target page kept its rows and ``COMMITS`` read 0)
   * - a rate waiting or leaving when ``rst_n`` falls
     - A rate whose transfer completes before ``rate_valid`` falls is
       delivered. The rates behind it are discarded.
     - ``resets``, *rst_n alone in mid-traffic, a group waiting through it*
       (a rate transferred in the first low cycle)
   * - ``rst_n`` during a set operation's stream into the stores
     - The operation is aborted, and you must initialize its target set
       again.
     - a commit: ``resets``, *both resets in mid-traffic with a commit
       running* (with ``aresetn``). An init: ``handshake``, *rst_n in each
       cycle of an init handshake*. A commit with ``rst_n`` alone:
       ``edges``, *rst_n alone during a commit's stream into the stores*,
       12, 40 and 70 cycles after ``commit_valid`` of a commit onto
       another set, which was then initialized again.
   * - ``rst_n`` during an init handshake
     - The core drops its acknowledge and busy, and the AXI side drops its
       request when it sees the core in reset. An init not yet taken is
       cancelled and one that is running is aborted.
     - ``handshake``, *rst_n in each cycle of an init handshake*
   * - ``rst_n`` during a ``CTRL`` write crossing to ``clk``
     - ``CTRL`` lives in the ``aclk`` domain and keeps the written value,
       and ``coef_ready`` follows it once the core leaves reset.
     - ``resets``, *rst_n in each cycle of a CTRL write crossing to clk*
   * - ``aresetn`` during an AXI transfer
     - The transfer is dropped without a response and the registers return
       to their reset values.
     - ``handshake``, *DR-5 aresetn in each cycle of an init handshake*;
       ``edges``, *aresetn in each cycle of a CTRL write crossing to clk*,
       *aresetn in each cycle of a STATUS clear crossing to clk* and
       *aresetn in each cycle of a read of clk-domain state*
   * - ``aresetn`` during an init that the core has acknowledged
     - The init completes, and ``INIT_CMD`` refuses writes until it has.
     - ``handshake``, *DR-5 aresetn in each cycle of an init handshake* and
       *DR-5 INIT_CMD refused after aresetn until the core is idle*
