Design review
=============

The plan was reviewed against the requirements alone before design work,
by working concrete cases through it. A second pass covered the plan as
fixed, and a review at closure covered the test inputs and the testbench.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Test names are the
testbench's ``+test=`` runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Rates returned in first-group order: a long open candidate on stream 0
       with single-group candidates behind it fills the rate buffers, the input
       stalls, and the open candidate's next group can never arrive.
     - high
     - Candidate order is the order of last groups, so every candidate ahead
       of a waiting rate can finish without further input.
     - ``review``: a 150-group open candidate passed by 31 candidates (a round holds 32), then 96 behind it with ``rate_ready`` low for 1,200 cycles
   * - DR-2
     - A prefetch held for a commit sits in the port queue ahead of the
       write-back that the commit waits for, and the block hangs.
     - high
     - A held prefetch waits outside the arbiter, and write-backs pass it.
       Store traffic never waits for a rate.
     - pipeline model of the store port, and its counterexample ``cex_held_prefetch`` in the testbench run ``replay``
   * - DR-3
     - Two candidates of one destination set on one engine overwrite each
       other's result before the commit, and a later candidate can write a
       commit's target before the commit arrives.
     - high
     - Results go to round slots (set 4 + round) of the candidate's own
       engine, an engine takes one candidate per undecided round, and
       candidates never write context sets.
     - ``review``: four undecided rounds on every engine, then commits of one engine's winners; message model
   * - DR-4
     - At three engines per lane a 25th open stream finds no engine and
       blocks the others, and a commit can name a missing engine.
     - high
     - A round holds at most as many candidates as engines and at most that
       many streams are open. Breaches are flagged and dropped, and a commit
       naming a missing engine is flagged and has no effect.
     - ``review`` (``ROUND_ORDER``, ``STREAM_ORDER`` and ``ROUND_FULL`` at four engines); message model at both sizes (the missing engine in its three-engine runs). No test sets ``STREAM_FULL``, since an earlier rule catches the group (Mutants that survive)
   * - DR-5
     - ``aresetn`` alone during an init returns the request and set registers
       to reset while the core streams on, or a stale acknowledge completes a
       later init.
     - medium
     - The core latches the command and exports busy. After its own reset the
       AXI side refuses ``INIT_CMD`` until acknowledge and busy are both low.
     - ``handshake``: ``aresetn`` in each of 30 ``aclk`` cycles of an init handshake
   * - DR-6
     - A 32-entry order queue caps dense single-group traffic near 68% of
       peak.
     - medium
     - The order queue has 64 entries.
     - ``workload``: ``FIGURE sustained_pct``
   * - DR-7
     - Streaming all 32 rows of a set per commit idles dependent engines for
       about 85 cycles.
     - medium
     - A commit streams only the winner's page. The other pages are copied
       inside each store only when the target set differs from the source.
     - ``workload`` with one commit a round
   * - DR-8
     - Request register, macro, fill register and cache load make the
       prefetch three cycles, and four behind a commit write.
     - medium
     - The macro output is written straight into the free bank, off the
       update loop. The arbiter sits ahead of the request register, and the
       latency is stated from the grant.
     - ``workload`` and ``second``: the cycle of every port transfer against the cycle model; placed timing of the macro-to-cache path
   * - DR-9
     - The lane's IR run fed over whole M6 pins and the top's stopping at them
       leave the drop along the lane's M6 stripes uncounted.
     - medium
     - The lane's IR run is fed only where the top's M7 straps land, with an
       M7 strap over each SRAM column.
     - sign-off ``ir`` of the lane, fed at the 510 strap landings of each
       net (0.54%, lane_be_5); the top's is not run yet
   * - DR-10
     - The lane's cell area was underestimated, so 53% starting utilization
       would be missed.
     - medium
     - The outline is derived from the synthesized area with scan flops at
       their own size, and each SRAM clock is tapped early for its input hold.
     - first synthesis count and the floorplan utilization in the run records
   * - DR-11
     - The top's 2.0% IR share has no margin with one feed point per bump.
     - low
     - The bump pattern and its feed points are stated in the integration
       notes, with straps under each bump.
     - sign-off ``ir`` at the top (not yet run)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A first group of a fifth round waits in the skid buffer. If its place
       in the order were its acceptance at the port, the oldest round's commit
       would wait for its prefetch, which waits for that commit.
     - high
     - A candidate's place in the order is the cycle its first group leaves
       the skid buffer for an engine. A group still in the skid buffer follows
       a marker issued meanwhile.
     - ``second``: fifth-round group waiting while the oldest round commits; message model
   * - SR-2
     - With no order inside a lane, the oldest rate can wait behind younger
       rates of its own lane, or the output can hang when a younger rate
       stands at the head.
     - high
     - Each lane sends its rates in candidate order, taken from the last-group
       flags on the broadcast.
     - ``second``: all four engines of a lane finishing in one cycle, oldest on engine 3 (latency 5)
   * - SR-3
     - A candidate sent after the commit handshake could be dispatched before
       the command reaches the dispatcher and use the old contexts.
     - medium
     - ``commit_ready`` rises only after the dispatcher has placed the
       command in its order, and an init is acknowledged the same way.
     - ``second``: candidate sent after the commit handshake is held until the retire
   * - SR-4
     - A commit that replaces a set can mix a later winner's page with rows
       of an unrelated set, if another undecided round started from the
       target set.
     - medium
     - Mode decision must not commit with a different source onto a set that
       another undecided round started from. The breach sets ``SET_HAZARD``.
     - ``second``; message model
   * - SR-5
     - The group broadcast register in the spine and one source bus from
       each lane to the collector put about 1,300 nets across one cut of the
       12 um spine, whose horizontal layers hold about 560 tracks, and global
       routing stopped.
     - high
     - One broadcast copy per lane row at the west end of its strip, one
       source-data merge per lane column in the spine, and the store command
       stage at the collector's end of the spine. At most about 450 nets
       cross a cut after placement.
     - top placement trials in the spine congestion record; the top's
       global route has not converged yet (top back end record)
   * - SR-6
     - The top has only M7 over a lane, and only vertically. A net that
       joins the same group pin of four lanes at one height, or two cells
       in different channels, gets a Steiner trunk straight across the
       lanes, and global route kept 12,259 tracks of overflow there.
     - high
     - A drop buffer at the channel's end for each channel-edge lane pin
       whose net leaves its channel, and no rows in the channels, so that
       every top cell sits in the spine or a strip.
     - top global routing record, runs ``top_be_4`` to ``top_be_9``
   * - SR-7
     - Each column's merge meets the lanes' 128-bit context-set outputs and
       commit-bus inputs (pins within 28 um of the lane's spine edge) and the
       buses that run along the spine. At a quarter of every layer
       reserved, the worst cut beside a merge lacked 87 horizontal tracks.
     - medium
     - M4 to M7 reserve a twentieth and M2 a fifth in global route; 20
       gcells keep an overflow of one or two tracks for the detailed router.
       A wider spine would miss the 12 um channel target.
     - top global routing record, ``top_be_6`` onward
   * - SR-8
     - The drop buffers at the channel ends were wired as if every lane pin
       were an input. On the 198 lane outputs among them, lane and buffer
       both drove one net and the rest of the net had no driver, so the
       routed top differed from its synthesized netlist in 198 registers.
     - high
     - Each drop is wired by its pin's direction, and the stage stops if a
       drop's net has other than one driver. The top is built again.
     - top closure record, ``top_be_11``; sign-off's structure and
       equivalence checks
   * - SR-9
     - Beside the second column's merge, the detailed router keeps
       several hundred violations (483 after 15 iterations in
       ``top_be_11``, 445 of them there, 157 shorts in all), where 168
       repair buffers stand in 12 x 10 um of the spine.
     - high
     - Each merge is placed over its lanes' source data pins, which lie
       10.19 um east of the lane's middle, so that the lanes' data no longer
       run west into the merge and the merged data back east past the
       pins. Global route's overflow fell from 67 gcells to 5, and the
       detailed router's leftovers from 483 to 21, none at a merge.
     - top repair record, ``top_be_13`` and ``top_be_14``
   * - SR-10
     - Placement times the top's long wires on Steiner trees straight across
       the lanes, where only M7 is free. The reset from ``rst_q`` and the
       scan inputs met setup after the tree and missed it by 180 to 300 ps
       at global route, and the flow repaired nothing after that.
     - high
     - Resistance-aware layer assignment, a round of repair on the global
       route's parasitics followed by a second route, and a Vt-swap ECO on
       the routed top. Sign-off's setup miss fell from -290.2 to -77.8 ps,
       left on two scan inputs into lane 0.
     - top repair record, ``top_be_14``

Closure review
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The flow's constraints time paths from ``scan_en`` and ``test_mode``
       with a setup multicycle of 8, with a hold multicycle of 7 in the lane
       and no hold check at the top, and nothing showed that the two ports
       keep to it. A change that arrives late in a cycle, or sooner than
       eight cycles after the last one, would be taken at an edge that was
       never timed.
     - medium
     - The constraints state their assumption beside them. Each change
       arrives at most 875 ps (lane) or 625 ps (top) after a rising edge of
       ``clk`` and holds for 10 ns. The specification gives the rule at the
       top's ports, and both testbenches flag a change that breaks it.
     - the testbench fails on the case ``check_test_controls`` (``test_mode``
       held for 3.75 ns), and the scan shift check on the control file
       ``check_scan_controls`` (``scan_en`` changed 5 ns after an edge,
       ``test_mode`` held for 9.7 ns), both run by ``make check``
   * - R-2
     - The functional false path from ``scan_in[3:0]`` rests on the
       testbench driving ``scan_in`` at random while ``scan_en`` is low, and
       that drive had never been seen to catch a fault.
     - medium
     - The testbench is run on a copy of the RTL made at test time, in
       which lane 0's pin register of ``grp_level`` bit 12 loads
       ``scan_in[0]`` while ``scan_en`` is low, as a chain head with its
       scan select inverted would.
     - the functional runs on that copy, run by ``make check``, where every
       run but ``axi`` fails on a wrong rate
   * - R-3
     - Three mutants survived the testbench. One of them, ``request_valid``
       held at 1, keeps an engine's two SRAMs enabled on idle cycles, which
       costs power that no port shows.
     - low
     - The specification states when a store's macros are enabled
       (Cuero-RDO specification, Store port). The testbench's model of ``fakeram_256x64`` counts every
       enabled edge, and the testbench checks that no macro is enabled in
       reset or in 64 cycles of an idle block. The other two survivors
       cannot be caught (Mutants that survive).
     - every functional run, and the mutants check, which now catches 28 of
       the 30 mutants and all 20 in control logic
   * - R-4
     - The known weaknesses below carried figures of early tops, such as
       the ``rst_n`` path at -56.1 ps from top_be_2.
     - low
     - Each row now gives the latest run. The ``rst_n`` row is dropped: the
       reset pin registers in the north strip closed that path from
       top_be_9, and top_be_15's whole sign-off met setup at +25.7 ps.
     - the run records named in each row
   * - R-5
     - The top's global placement runs without timing, because its repair
       stopped at an input port's buffer.
     - low
     - A probe with timing on, on top_be_16's floorplan, diverged
       (GPL-0304) rather than stopping on RSZ-2008. Its repair had removed
       buffers, the port buffers that the flow makes before placement
       among them, and left the test ports' region empty. The flow now
       holds the port buffers through global placement, and the same probe
       then placed with timing to the end (615 s). After repair and
       legalization its worst setup at SS was -210.4 ps, against -127.5 ps
       without timing, but the probe still held the port buffers through
       that repair. No top has been built with it, so it stays off.
     - the probe only
   * - R-6
     - About 6,300 hold buffers sit in each lane, on scan shift paths and
       behind the lane inputs.
     - low
     - Counted by cause in the lane back end record: 4,408 on scan inputs
       alone, 1,262 behind a lane input, 270 on both kinds of load and 176
       on functional paths. The lane passes sign-off with them.
     - the lane back end record

Mutants that survive
--------------------

Two of the 30 mutants drawn for the top survive the testbench. Each changes
an internal signal in a way that no sequence at the ports can show, so no
test can catch it:

- ``head_first`` held at 0 where it selects the stream capacity check
  (``rdo_dispatch``), so ``STREAM_FULL`` is never set. The open streams
  reach the engine count only when every engine holds an open candidate.
  Every open candidate belongs to the current round, because a first group
  of the next round is dropped while any candidate is open. The current
  round then has as many candidates as engines and is full. A further first
  group breaks ``ROUND_ORDER``, ``STREAM_ORDER`` or ``ROUND_FULL``, which
  come first in the table, so the status bit and the drop are the same
  with or without the mutant.
- ``unfinished[1]`` held at 1 where a marker sets ``entry_before[1]``
  (``rdo_engine``). The bit counts only through
  ``unfinished & entry_before``. An entry that is finished or empty becomes unfinished
  again only when a new group is written into it, and that write clears
  ``entry_before``, so the extra bit never reaches ``waiting``.

The third survivor of the earlier runs, ``request_valid`` held at 1
(``rdo_engine``), is now caught (R-3).

The lane's own sign-off draws 30 mutants in ``rdo_lane`` and runs the
testbench's tests on them, the same list as the top's. With the eleven
tests before ``credit`` it caught 28 of them and all 20 in control logic.
The two survivors below change the timing at the ports and can be caught by
a test, but no case of the present testbench reaches them. Each needs a test in the next testbench release:

- ``want_younger`` held at 0 in engine 0 (``rdo_engine``). The younger of
  the two buffered groups then gets its bank only after the head group is
  loaded, and not as soon as the other bank is free. Its prefetch of eight
  rows still ends before the head group's walk, which takes at least 16
  cycles, unless store commands take the port in between. The test must
  hold the last group of a long candidate in an engine with the next
  round's first group behind it, and start a commit that copies pages
  (target set differs from the source) as that last group is loaded. A
  trial case of this shape, made with the case generator, failed the cycle
  check on the mutant with the younger candidate's rate two to four cycles
  late, and passed without it.
- Bit 0 of ``unfinished & entry_before`` held at 0 for operation slot 3 in
  engine 1 (``rdo_engine``). The engine then never reports that the
  operation in slot 3 waits for the first group in entry 0 of its input
  buffer, and that operation can start before the group's prefetch has
  read the page it changes. Commits and inits take the four slots in turn.
  The test must hold such a group, whose prefetch waits for an earlier
  commit onto the same page, and take a second commit onto that page in
  slot 3 with its winner on the same engine. The second commit's source
  reads then take the engine's port at the first commit's retire, ahead of
  the held prefetch. In a trial case of this shape the candidate's rate
  left eight cycles late on the mutant, and the case passed without it.

A mutant outside the draw, the engine choice's
``& ~engine_holds[head_round]`` made ``| ~engine_holds[head_round]``
(``rdo_dispatch``), makes eligible an engine without input credit that has
no candidate of the group's round, and a free engine that has one. The run
``credit`` puts an engine of the first kind at the pointer when a first
group arrives, at three pointer positions, and on the mutant its rates
leave at other cycles than the cycle model's. ``make
check-bench-bad-inputs`` plants this mutant and passes only when the run
``credit`` fails on it.

Known weaknesses
----------------

- The timing rule for ``scan_en`` and ``test_mode`` is checked only in the
  testbenches (R-1). Nothing on the chip enforces it, so the tester program
  must keep it.
- Where the specification gives no cycle rule, the cycle model copies the
  RTL's registers, so its agreement with the RTL under load is partly by
  construction. Its own anchor is the set of model tests against the
  specification's cycle tables.
- The scan head fault of R-2 is planted in one register of the RTL, not
  in the stitched netlist, so the false path rests on the functional runs
  seeing a wrong value at that register's cone.
- The dispatcher's worst path at placement was a scan input at +51.1 ps in
  top_be_16, so it no longer limits the top. Whether its margin still moves
  by about 100 ps from one placement to the next was not measured again.
- Release 1.0's lane holds 6,719 hold buffers after routing and its top
  holds 5,679 after the tree (rebuild_1), most of them on scan paths and,
  in the lane, behind the lane inputs. The scan order along the tree, the
  lane's earlier taps and a minimum input delay recover most of them in the
  runs of the hold recovery record, but no release is built with them yet.
- The lane's input registers and gates move only up their own branch of
  the tree, so a leaf can go no earlier than its branch allows, and 58 of
  the 71 moved groups end more than 5 ps from their target
  (lane_order_10).
- The top's remaining hold buffers sit mostly behind its own input ports
  (``coef_level``, ``coef_tag``, ``commit_cmd``), whose minimum input delay
  is 0. A minimum there would be a rule for the chip around the block and
  was not set.
- The swap ECO passed its hold margin and its room checks in seconds to
  timer calls that take ps, so it repaired only negative slack and never
  kept a path's room on the other side. The units are now in ps; in
  release_6 it swapped 11 cells (hold at FF +1.7 to +5.0 ps).
- The lanes' Liberty views give each input and output a scalar arc,
  written with an ideal edge at the pin. The top's wires reach 2,420 of the
  2,944 lane input pins with an edge slower than 60 ps (up to 174 ps in
  release_6), and the views cannot show what that costs inside the lane:
  flat timing read the reset path into lane 3 55 ps later than the views.
  The top's placement and global-route repair see only the views; the
  routed ECO alone keeps 60 ps more at the lanes' inputs. A slew limit at
  the lane pins, or views with tables in the input slew, would fix it at
  the cause.
- In shift mode the flat timing script finds only 2,788 of the top's 7,909
  registers for the port reference, since OpenSTA passes no edge through a
  clock gate held open by ``test_mode``, and so measures a mean 6 ps
  earlier than sign-off's reference (599.6 against 605.5 ps at SS in
  release_7) and picks another register.
  Shift mode had 112.9 ps of output hold and over 7 ns of setup there.
- The scan outputs leave lane 7 through the lane's ``BUFx2`` output
  buffers into up to 25.7 fF of top wire. ``scan_out[0]`` kept only +0.9 ps
  in flat timing of release_6 (+8.6 ps with the views); in release_7 the
  worst, ``scan_out[1]``, kept +17.5 ps flat and +26.2 ps with the views.
  Every top cell on these paths is SLVT already, so the swap ECO cannot add
  to them, and their margin moves with each route.
- The top's repair after global route now places the buffers it leaves off
  the rows by the longest distance to their nets' pins, which ignores how
  full the chosen strip is. The legalizer then moves such a buffer to the
  nearest free site, which can lengthen the hop again. In top_be_17 one pin
  was left over the slew limit at global route.
- Two pairs of flow messages share a number (FLW 920 and 921, in the top's
  floorplan and in the scan stitching).
