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

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a commit and prefetches of rows that it changes
     - a candidate ordered before the commit reads the old rows, one ordered
       after reads the new rows
   * - a commit and a write-back
     - independent: write-backs go to round slots, commits to context sets;
       the commit waits for its winner's write-back
   * - an init and a commit
     - executed one at a time in the dispatcher's order; the later one sees the
       earlier one's rows
   * - a release and a commit of one round
     - the first taken by the dispatcher decides the round; the second is
       flagged ``COMMIT_ROUND`` and has no effect
   * - two commits
     - executed in order
   * - an AXI read and write of one register in one cycle
     - the read returns the value before the write
   * - two AXI writes
     - one write is outstanding at a time; they take effect in order
   * - a status bit set by the core in either ``clk`` cycle of the ``aclk``
       cycle in which a write clears it
     - the bit stays set, because the clear acts in the first ``clk`` cycle
       only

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
       engines; dropped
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

A ``cw`` store command and a ``cr`` read to one engine in the same cycle give
the ``cw`` command the store port and drop the read. A retire and a marker of
one table entry in the same cycle leave the entry valid with the marker's
fields. The top sends neither pair.
