Release runs
============

``make signoff`` rebuilds every level from a clean checkout and runs the
``signoff`` command and the project's own scripts. It ran in a fresh clone
with its own empty ``build/``, pinned to eight cores with 8 OpenROAD
threads.

release_1
---------

Commit ``0e503e9``. The lane was rebuilt from RTL to GDS and its views in
about 95 minutes, and its whole sign-off gave::

    SIGNOFF PASS rdo_lane: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults

Every figure equals the one recorded for ``lane_be_5`` in ``signoff.csv``
(setup +74.3 ps at SS, hold +6.5 ps at FF, 54.2 mW, 9,900.3 um2 of cells,
465,549 um of wire), so the lane rebuilds exactly from committed files at a
fixed thread count.

The top's build was stopped in its global placement, because the flow at
that commit could not route the top (``top_routing.rst``). The remaining
steps then ran as the target runs them after a failed step:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``build_rdo_lane``
     - PASS
   * - ``build_cuero_rdo``
     - FAIL: stopped
   * - ``signoff_rdo_lane``
     - SIGNOFF PASS, recorded as FAIL by the target (fixed since, below)
   * - ``signoff_cuero_rdo``
     - SIGNOFF FAIL: no final database; bench, coverage, mutants, design
       and size passed
   * - ``four_state``
     - PASS
   * - ``scan_shift``, ``flat_timing``, ``vt_mix``, ``outline``
     - FAIL: no final top

The target compared the whole verdict line with ``SIGNOFF PASS`` and so
recorded the lane's pass as a failure. It now matches the verdict followed
by the level's name (commit ``7852b82``).

release_2
---------

The same clone, moved to the top flow of commit ``bd0bf18`` with
``SIGNOFF_FRESH = 0``, so that the lane's stages were kept by their input
stamps and the top was rebuilt from synthesis. It was still in the top's
detailed routing when this record was written, and its results are not
recorded here: the session ended during its detailed routing, and the run
stopped with it.

release_3 and release_4
-----------------------

Two starts of ``make signoff SIGNOFF_FRESH=0`` at commit ``be01c77``,
both stopped within minutes. They were given ``FLOW_THREADS=7``, to share
the machine with other runs, and the lane's stage stamps include the thread
count, because results repeat exactly only at a fixed count: the lane's
stages, built with 8 threads in release_1, started again from synthesis.
release_3 ran in a new clone over release_1's build folder, and stopping
it removed the lane's synthesis stamp; release_4, in release_1's own
clone, was rebuilding the lane from its floorplan, which would not have
ended with the top in one session, and was stopped too. The lane's results in that build
folder are therefore no longer release_1's, and no figure is taken from
either run.

release_5
---------

Commit ``75a3a53``, whose ``make signoff`` runs the lane's sign-off beside
the top's build and the project's scripts beside the top's sign-off. It ran
in a fresh clone with its own empty ``build/``, as ``make signoff
FLOW_THREADS=8`` pinned to 11 cores, with the default 4 cores for the
lane's sign-off and 7 for the top's. It took 5 h 17 min, from 09:24 to
14:41: the lane's build 83 minutes, the lane's sign-off 26 minutes beside
the top's build, the top's build 2 h 38 min, and the top's sign-off 76
minutes with the scripts beside it (29 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``build_rdo_lane``
     - PASS
   * - ``build_cuero_rdo``
     - PASS: routed with 21 router violations, 27 ECO swaps, GDS and views
   * - ``signoff_rdo_lane``
     - SIGNOFF PASS rdo_lane: 27 passed
   * - ``signoff_cuero_rdo``
     - SIGNOFF FAIL cuero_rdo: 22 passed; failed: levels; open: routing,
       ir, lvs, slack, electrical, record
   * - ``four_state``, ``scan_shift``, ``vt_mix``, ``outline``
     - PASS
   * - ``flat_timing``
     - FAIL: 6,588 drivers not fully annotated in each session, setup
       -110.4 ps in func at the slow corner

The lane's figures equal lane_be_5's and release_1's (setup +74.3 ps at
SS, hold +6.5 ps at FF, 54.2 mW, 9,900.3 um2 of cells, 465,548.9 um of
wire). The top rebuilt to the same result as top_be_14, which was built
from the same flow in stages: the same 21 router violations and 27 swaps,
and at sign-off the same figures (setup -77.8 ps at SS on ``scan_in[1]``,
hold +4.1 ps at FF, 453.1 mW, 8,310.3 um2 of top cells, 106 slew pins,
2.27% and 2.28% of drop, the same 6 routing markers and the one LVS
short). DRC passed (614 of 3,066 windows).

``levels`` failed only on its pending row: with the lane's own run beside
it in the same build folder, the check passed, and the row is removed. Every
open item is under its pending row. The slack miss is the path that the
functional constraints declare false since commit ``09ef0bb``, and the
flat timing's setup miss is the same path (top fixes record). The
``make signoff`` target itself ran as written: 2 of 9 steps failed, and it
ended with status 1, as it must while a step fails.

release_6
---------

``make signoff FLOW_THREADS=8`` started at 21:04 in a fresh clone of
commit ``64b6985`` with its own empty ``build/``, pinned to 11 cores. Once
the lane's build had passed (83 minutes), it was stopped, and the same
clone was moved on to a newer top flow and started again with
``SIGNOFF_FRESH=0``, so that the lane's stages were kept by their input
stamps. The lane's files are the same at all three commits.

- The second start (commit ``aa82d1a``) passed ``--release --record`` to
  both sign-off runs. The command refused it at once (``SIGNOFF ERROR: CI
  and releases compare figures with the record; write it in a run of your
  own``), and the start was stopped during the top's placement.
- The third start (commit ``9095a4b``, 22:30) ran the plain target on 15
  cores, with 10 for the top's sign-off. Its top flow has the repeater
  islands, the placement of repair's buffers off the lanes, five repair
  rounds and the swap ECO's units in ps. The top's global placement, made
  by the second start from the same inputs, was kept.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``build_rdo_lane``
     - PASS
   * - ``build_cuero_rdo``
     - PASS: 0 router violations after 13 iterations, 11 ECO swaps, GDS
       and views
   * - ``signoff_rdo_lane``
     - SIGNOFF PASS rdo_lane: 28 passed
   * - ``signoff_cuero_rdo``
     - SIGNOFF OPEN cuero_rdo: 27 passed; open: electrical, record
       (recorded as FAIL by the target, which passes only SIGNOFF PASS)
   * - ``four_state``, ``scan_shift``, ``vt_mix``, ``outline``
     - PASS
   * - ``flat_timing``
     - FAIL: setup -16.1 ps at SS in ``func``, from ``scan_in[4]`` to the
       dispatcher's chain head (SI)

The lane's figures equal lane_be_5's but for power, 53.2 mW against 54.2
mW, within the record's 2%. A run of the lane's sign-off with ``--record``
in a clone of the same commit over the same build folder wrote the new
power to ``runs/signoff.csv``, and ``signoff run signoff/rdo_lane.toml
--release`` on release_6's lane gave SIGNOFF PASS rdo_lane with 28 passed
(excerpt in ``runs/excerpts``). That is release 1.0 of the lane.

The top's sign-off figures: setup +8.6 ps at SS and hold +5.0 ps at FF in
both modes, 0 router violations, LVS clean, DRC passed, IR drop 1.71% on
VDD and 1.64% on VSS, 451.16 mW, 8,425.6 um2 of cells and 1,156,748 um of
wire (estimates, on the SRAM's typical-only view). ``levels`` passed with
the lane's run beside it. ``electrical`` is open on two pins
(``signoff/pending``, top fixes record), and ``record`` has no row for the
top, so the top is not signed off, and release 1.0 of the top was not made:
``--release`` allows nothing open. Its figures were not recorded, because
the next build changes the top's repair. The project's flat timing script
failed on a path that the sign-off run passes with the lane views, and its
cause was not analysed.

The target ended with ``summary: 2 of 9 steps failed`` and status 1, at
02:39, 5 h 35 min after the first start.

After the target, ``make handoff HANDOFF_LANE_RUN=release_6
HANDOFF_TOP_RUN=release_6`` ran end to end in the same clone. It kept the
lane's stages and views by their stamps, wrote the top's views again (LEF
and one Liberty view a corner, each in a session of its own), and listed 11
views a level in each level's ``MANIFEST.txt``: GDS, LEF, netlist, Liberty
and SPEF at the slow, typical and fast corners, and the constraints of both
modes. Each corner's SPEF is the one extraction, since the kit's rules hold
one RC corner. The top's views are those of a design that is not signed
off.

release_7
---------

``make signoff FLOW_THREADS=8 SIGNOFF_FRESH=0 SIGNOFF_TOP_CORES=10
SIGNOFF_RUN_ARGS=--record`` started at 03:31 in release_6's clone, moved on
to commit ``edad049``, pinned to 15 cores. Every stage whose inputs were
unchanged was kept by its stamp: the whole lane, and the top's synthesis,
floorplan, global placement and placement. The top's tree, global route
(with repair keeping its buffers, commit ``640f854``), detailed route, ECO,
final stages and views ran again. The clone was moved on to commit
``03bf736`` before the ECO ran, so that the ECO gave setup at the lanes'
clock pins 100 ps of uncertainty and swapped the drivers of pins over 300
ps of slew (top fixes record), and the own scripts ran with flat timing's
port reference from the top's registers.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``build_rdo_lane``
     - PASS (kept)
   * - ``build_cuero_rdo``
     - PASS: global route +4.3 ps and 0 slew pins after five rounds, equal
       to top_be_18; 0 router violations after 6 iterations; 32 ECO swaps
   * - ``signoff_rdo_lane``
     - SIGNOFF PASS rdo_lane: 27 passed (``record`` not applicable in a
       recording run; the figures equalled the record, so the file did not
       change)
   * - ``signoff_cuero_rdo``
     - SIGNOFF FAIL cuero_rdo: 27 passed; failed: electrical, record. Both
       failed only on their pending rows, under which nothing failed any
       more ("remove the row"). The run wrote the top's 14 figures to
       ``runs/signoff.csv``.
   * - ``four_state``, ``scan_shift``, ``vt_mix``, ``outline``
     - PASS
   * - ``flat_timing``
     - PASS: func SS setup +17.5 ps (lane 7 to ``scan_out[1]``), func FF
       hold +5.5 ps, shift SS hold +23.7 ps
   * - ``netlist_bench``
     - PASS: 22 runs, 33,488 transfers at the model's cycle, on the top's
       final netlist with the lane's

The target printed ``summary: 2 of 10 steps failed``: the top's sign-off,
and ``netlist_bench``, whose verdict ``PASS: 22 runs ...`` the summary
script counted as a failure. The script now counts it as a pass (commit
``60f476d``).

The top's sign-off figures: setup +26.2 ps at SS and hold +5.5 ps at FF in
both modes, no pin over the slew limit (the worst, ``u_dispatch/wire5903/A``,
299.8 ps at SS), 0 router violations, LVS and DRC passed (614 of 3,066
windows), IR drop 1.71% on VDD and 1.64% on VSS, 451.1 mW, 8,417.3 um2 of top
cells and 1,164,490 um of wire (estimates, on the SRAM's typical-only
view). The ECO swapped 31 cells to faster flavours, on the reset paths into
the lanes and on the scan input chains into lane 0 (which the flow's
constraints time in both modes), and 1 to a slower one for hold; no pin was
over 300 ps.

The pending rows ``cuero_rdo:electrical``, ``cuero_rdo:record`` and
``flat_timing`` were removed and the figures committed (commit
``93ccfd7``), which leaves ``signoff/pending`` empty.

Release runs and release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit ``93ccfd7``, in the same clone and build folder, ``signoff run
--release`` ran on each level side by side (4 jobs for the lane, 10 for the
top, 07:18 to 08:29)::

    SIGNOFF PASS rdo_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cuero_rdo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's ``record`` passed on its 16 items against the figures that
release_7 wrote, and every figure equals release_7's. The one-line-a-check
excerpts are in ``runs/excerpts``. This is **release 1.0** of both levels:
the databases of release_7 (the lane as built at commit ``64b6985``, whose
inputs are unchanged at ``93ccfd7``; the top as built at ``03bf736``), judged
at commit ``93ccfd7``.

Then ``make handoff FLOW_THREADS=8 HANDOFF_LANE_RUN=release_7
HANDOFF_TOP_RUN=release_7`` kept every lane stage by its stamp, wrote the
top's views again, and listed 11 views a level in each ``MANIFEST.txt``
(run release_7, commit ``93ccfd7``).

What release 1.0 did not yet have then, and release_8 below gave it: one
``make signoff`` from an empty build folder that gives SIGNOFF PASS at both
levels in one run. release_7 kept release_6's lane and the top's stages up to
placement by their stamps, and its own verdict on the top still counted the
two stale pending rows. Such a run takes about five and a half hours (the
lane 83 minutes, the top about 2 h 45 min, its sign-off about an hour).

release_8
---------

``make signoff FLOW_THREADS=8 SIGNOFF_TOP_CORES=10`` started at 09:19 in a
fresh clone of commit ``32fb272`` with its own empty ``build/``, pinned to
15 cores. It rebuilt both levels from RTL, with no stage kept and no
argument added to the sign-off runs, and ended at 14:45 (5 h 27 min): the
lane's build 102 minutes, the lane's sign-off beside the top's build, the
top's build 2 h 46 min (11:01 to 13:47) and the top's sign-off 58 minutes with the own scripts
beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``build_rdo_lane``
     - PASS: 70,297 cells, 9,900.3 um2 of logic, 56.2% utilization, setup
       +70.9 ps and hold +6.5 ps in the flow's final report, as in the
       earlier builds of this lane
   * - ``build_cuero_rdo``
     - PASS: global route +4.3 ps and 0 slew pins after five rounds, its
       log equal to release_7's but for the paths; 0 router violations;
       the same 32 ECO swaps as release_7; 49,083 cells, 8,417.3 um2 of
       logic, 12.4% SLVT
   * - ``signoff_rdo_lane``
     - SIGNOFF PASS rdo_lane: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults
   * - ``signoff_cuero_rdo``
     - SIGNOFF PASS cuero_rdo: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, faults
   * - ``four_state``, ``scan_shift``, ``vt_mix``, ``outline``
     - PASS (scan_shift flushed every chain of both levels, the top's chains
       4 and 5 included: 7,909 and 116 flops)
   * - ``flat_timing``
     - PASS: func SS setup +17.5 ps (lane 7 to ``scan_out[1]``), func FF
       hold +5.5 ps, shift FF hold +7.9 ps; all eight worst paths equal
       release_7's
   * - ``netlist_bench``
     - PASS: 22 runs, 33,488 transfers at the model's cycle, on the top's
       final netlist with the lane's

The target printed ``summary: every step passed`` and ended with status 0.
The top's ``record`` check passed, so every recorded figure of both levels
equals ``runs/signoff.csv``; the top's DRC ended 3,462 s into the sign-off's 58
minutes. The lock check was not applicable, because the clone has no lock
folder beside it; CI compares the lock. The step table and both verdicts are
in ``runs/excerpts/release_8_make_signoff.txt``.

Release 1.0
~~~~~~~~~~~

Release 1.0 of both levels is commit ``32fb272``: ``make signoff`` from a
clean checkout of it gave SIGNOFF PASS at both levels with every own script
passing (release_8), and its figures equal the README's. ``signoff run
--release`` passed both levels at commit ``93ccfd7`` on release_7's
databases, which release_8 rebuilt to the same figures; between the two
commits only the summary script of ``make signoff``, its bad input and the
docs changed.

release_9
---------

``make signoff FLOW_THREADS=8 SIGNOFF_TOP_CORES=10 SIGNOFF_RUN_ARGS=--record``
started at 04:06 in a fresh clone of commit ``88edcb5`` (release 1.1's
work) with its own empty ``build/``, pinned to 15 cores. It rebuilt both
levels from RTL with no stage kept. ``--record`` let each sign-off run write
its figures, so that the lane's ``--release`` could follow without another
whole run; only the lane's figures were committed (commit ``2595217``).
Beside it ran, on the same cores: from 06:43 to 07:05 the lane's power
check alone on rebuild_1's lane (``--only power``, 4 jobs), and from 07:18
to 08:10 the lane's ``--release`` run (4 jobs), both during the top's global
and detailed route.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``build_rdo_lane``
     - PASS: 64,683 cells, 9,491.8 um2 of logic, 54.7% utilization, 7.9%
       SLVT; setup +58.9 ps and hold +8.3 ps in the flow's final report;
       1,090 hold buffers
   * - ``build_cuero_rdo``
     - PASS as a build: global route -3.9 ps and 0 slew pins after five
       rounds; 0 router violations; 6 ECO swaps; 44,217 cells, 8,040.5 um2
       of logic, 13.6% SLVT; 1,308 hold buffers. The final report misses
       setup by 68.7 ps at SS (below).
   * - ``signoff_rdo_lane``
     - SIGNOFF PASS rdo_lane: 27 passed (``record`` not applicable in a
       recording run)
   * - ``lane_power``
     - PASS: the top counts each lane at 53.5 mW against the lane's
       53.219 mW
   * - ``signoff_cuero_rdo``
     - SIGNOFF FAIL cuero_rdo: 27 passed; failed: slack (output setup -63.9
       ps at SS in ``func``, ``g_lane[7].u_lane/scan_out[2]`` to
       ``scan_out[2]``, 1 of 114 endpoints); hold +5.4 ps, LVS and DRC
       passed, IR drop 1.69% on VDD and 1.62% on VSS, 445.42 mW, 8,040.5 um2
       of cells, 1,155,400 um of wire (estimates, on the SRAM's typical-only
       view). The run wrote the top's figures to the clone's
       ``runs/signoff.csv``; they were not committed, since the top is not
       signed off.
   * - own scripts
     - four_state, vt_mix and outline PASS; scan_shift PASS (every chain of
       both levels, lengths and polarities as in release 1.0); flat_timing
       FAIL: setup -70.0 ps at SS in ``func`` on the same path, and lane 3's
       ``lrate_credit`` at 12.7 ps after the lane's reference clock at FF in
       ``shift``, under the lane's 17 ps minimum (20.0 ps in ``func``; hold
       across that boundary +38.8 ps, func FF hold +5.4 ps); netlist_bench
       PASS: 22 runs, 33,488 transfers at the model's cycle, on the top's
       final netlist with the lane's

The target printed ``summary: 2 of 11 steps failed`` (the top's sign-off and
flat timing) and ended with status 1 at 10:03. The top's build took 3 h 14 min
(05:47 to 09:01), its detailed route 102 minutes against release_8's 64
beside the lane's sign-off and ``--release`` runs; the lane's build took 101
minutes (synthesis 107 s, floorplan 131 s, placement 531 s, tree 441 s,
global route 458 s, detailed route 3,873 s, final 333 s, views 214 s).

Then ``signoff run signoff/rdo_lane.toml --release -j 4`` ran in the same
clone at commit ``2595217``, which adds only the lane's figures to
``runs/signoff.csv``::

    SIGNOFF PASS rdo_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

That is the lane of release 1.1: built at commit ``88edcb5`` and judged at
commit ``2595217`` (excerpt ``runs/excerpts/release_9_rdo_lane_release.txt``).
The lane's figures against release 1.0's are in the hold recovery record
(section Release 1.1).

The top's miss
~~~~~~~~~~~~~~

The top's final report (``6_top_timing.rpt``) misses setup at SS on one
endpoint, the port ``scan_out[2]``, launched by lane 7 in functional mode:

.. code-block:: text

                   434.0  434.0   clock network delay (propagated)
           43.8    0.0  434.0 ^ g_lane[7].u_lane/clk (rdo_lane)
       1   32.4  495.5  929.5 v g_lane[7].u_lane/scan_out[2] (rdo_lane)
       1   13.9   25.5  955.0 v output575_launch/Y (BUFx12f_ASAP7_75t_SL)
       1   23.7   65.3 1020.3 v wire5973/Y (BUFx16f_ASAP7_75t_SL)
       1   20.9   60.6 1080.9 v wire5972/Y (BUFx16f_ASAP7_75t_SL)
       1   27.9  144.8 1225.7 v output575_repeater/Y (BUFx12f_ASAP7_75t_SL)
       1   28.1   63.5 1289.2 v output575/Y (BUFx6f_ASAP7_75t_SL)
                  642.8 1892.8   clock network delay (propagated)
                  -40.0 1852.8   clock uncertainty
                 -625.0 1227.8   output external delay
                         -68.7   slack (VIOLATED)

The other three chains' outputs met it: ``scan_out[0]`` +9.5 ps,
``scan_out[1]`` +22.3 ps and ``scan_out[3]`` +37.0 ps. The ECO had no
faster flavour left on the path, which is SLVT from the lane pin on.

The cause is in the lane. The scan order cuts each chain open at the
neighbour pair nearest its pins, and chain 2's tail fell on a cache word of
engine 1, ``u_cache.g_bank[1].g_word[19].word[29]``, whose output reaches
``scan_out[2]`` through two wire buffers: at SS, with the lane's routed
parasitics, the path from its clock pin to the port takes 235.5 ps, against
139 to 173 ps for the other three chains' tails (a probe in OpenSTA on the
lane's final database, its views' SDC and SPEF). The lane's view gives the
pin 460 to 692 ps against 365 to 611 ps for the other scan outputs. The
lane's own sign-off passes the pin, because its constraints give every
output 875 ps outside the lane (section Lane port budgets of the integration
notes), while a scan output goes on to a top port with 625 ps outside the
top, after 367 ps of the top's buffers and wire at SS.

Release 1.0 passed the same path class with 17.5 ps of flat margin; its
lane's slow view gave the four scan outputs 393 to 656 ps. The fix, not yet built, is in
the lane: give the scan outputs in functional mode the budget that the top
leaves them, derived from the routed top as the 17 ps input minimum was, so
that the lane's repair holds each tail's path to it, and let the scan order
choose each tail by its distance to the pin. Each needs a lane build and a top built
on its views.

release_10
----------

``make signoff`` of commit ``0157d20`` from clean checkouts, run on two
other machines, failed on items that release_9 passed and that
``signoff/pending`` did not list. Between ``88edcb5`` (release_9) and
``0157d20`` only documents, run records, ``runs/signoff.csv``,
``signoff/pending`` and the script ``checks/power_classes.py`` changed: the
RTL, the flow files and the constraints are the same. The failed items
were:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``cuero_rdo:electrical:slew/func/SS``
     - 2 pins over 0.32 ns: ``u_dispatch/wire5949/A`` 0.3502 ns,
       ``u_dispatch/wire5965/A`` 0.3488 ns
   * - ``cuero_rdo:electrical:slew/func/TT``
     - the same pins, 0.3472 ns and 0.345 ns
   * - ``cuero_rdo:electrical:slew/func/FF``
     - the same pins, 0.3475 ns and 0.3442 ns
   * - ``cuero_rdo:electrical``, 3 more items
     - not named in the run's summary
   * - ``cuero_rdo:routing:rules/Short/M6``
     - 3 shorts in the routing check's ``violations.txt``: net ``_0424_``
       and lane 0 at (32.445, 33.552) um, net ``g_row[0].level[184]`` and
       lane 0 at (32.445, 34.128) um and (32.480, 61.200) um

release_9 had no pin over the slew limit and 0 router violations.

What the figures show, read from them and the flow files alone:

- The two slews differ by under 3% from SS to FF, while a driver's own
  transition differs far more between those corners, so the edge is set
  by the wire's RC. ``wire5949`` and ``wire5965`` are buffers that repair
  put on long wires, so each pin ends a wire that repair had already split
  on global route's parasitics. The top's ECO (``top-eco``, swap mode) swaps only Vt
  flavours on the routed wires: it sharpens a driver's edge, not a wire's.
- The three shorts lie on lane 0's west edge, where the lane's M6 input
  pins stand and where top wires on M6 end. The detailed router stops
  after iteration 18 and leaves what remains to the ECO and to sign-off;
  release_9's route ended with none.
- The three unnamed electrical items are taken to be the same two pins'
  slew in shift mode, whose wires are the same; that was not seen here.

Why the same files gave a clean top in release_9 and these misses on the
other machines is not yet known. Neither is mended: both stand in
``signoff/pending`` with these figures, and no limit or check was eased.

The run release_10 rebuilds the same flow from commit ``5b18b6e``, which
adds only the bench run ``credit`` to ``0157d20``, with ``make
signoff-build-top FLOW_THREADS=8`` in a fresh clone with an empty
``build/``, pinned to 8 cores, from 14:23 UTC; beside it only the landing
checks ran, on other cores, and they ended before the lane's detailed
route began. Its lane routed with the same cells and cell area as
release_9's, but with other wires:

.. list-table::
   :header-rows: 1

   * - Lane figure
     - release_9
     - release_10
   * - cells routed, cell area
     - 64,683, 9,491.8 um2
     - 64,683, 9,491.8 um2
   * - router's wire length
     - 475,287 um
     - 475,309 um
   * - detailed route
     - 3,873 s
     - 8,803 s, 32 iterations: 23,796 markers after the first, 13 after
       the fifth, then 1 or 2 until the last left none

The same cells, with the same thread count, routed to other wires and took
more than twice as long, so the detailed router's result differs
between these runs on equal inputs. The top's slew and short misses above
are the kind of outcome that such a difference in the top's detailed route
gives: a wire that takes another path, and a last iteration that leaves
markers. That is read from these figures; the top's route of release_10
had not ended when this record was written, so neither miss has yet been
seen here, nor whether the top routes as release_9's did.

``signoff run signoff/rdo_lane.toml --only electrical,routing -j 6`` on
release_10's lane passed both: electrical 13 of 13 items, routing 6 of 6,
with 475,309.6 um of wire by sign-off's count (release_9: 475,287 um in
``runs/signoff.csv``). The lane's other checks were not run on it.

release_11 and release_12
-------------------------

Commit ``7004113`` changes two things in the top's flow against
``5b18b6e``: the repair rounds after global route end only once setup is
met and the worst pin is 20% under its slew limit on global route's
parasitics, with up to two rounds of slew repair alone after them; and the
detailed router runs up to its default last iteration, stopping once no
marker is left, in place of stopping after iteration 18.

release_11 ran ``make signoff FLOW_THREADS=8`` in a fresh clone of
``7004113`` with an empty ``build/``, pinned to 15 cores with ``taskset``
and alone on the machine, from 23:21 UTC on 30 December. The machine was
shut down at about 01:40 on 31 December, in the top's global route, and the
run stopped with it. Until then its lane's build had passed (detailed route
3,527 s, 28 iterations, none of its markers left, 475,294 um of wire), its
lane's sign-off had passed, and the top's first two repair rounds had given
setup +9.7 ps with 191 pins over the slew limit (worst 282.8% of it), then
-5.0 ps with 4 pins (168.4%).

release_12 ran the same command on the same commit in a new fresh clone,
alone on the machine, from 02:12 UTC on 31 December. Beside its top's ECO,
final stages and sign-off ran only single-threaded OpenROAD sessions that
read its routed top (below). Its steps:

.. list-table::
   :header-rows: 1

   * - Step
     - release_12
   * - lane: build to views
     - 02:12 to 03:43 (placement 429 s, tree 311 s, global route 401 s,
       detailed route 3,384 s, final report 333 s)
   * - lane: detailed route
     - 8 iterations: 24,221 markers after the first, 11 after the fifth,
       none after the last; 475,319 um of wire
   * - lane: sign-off
     - 03:43 to 04:21, beside the top's build: ``signoff_rdo_lane PASS``
   * - top: build to views
     - 03:43 to 06:45 (synthesis to tree 11 min, global route with its
       repair 3,689 s, detailed route 5,498 s, final report 535 s)
   * - top: sign-off
     - 06:45 to 08:18, beside the own scripts; the target ended with
       ``summary: 2 of 11 steps failed`` (the top's sign-off and flat timing)

The top's repair rounds after global route, as the stage's log gives them
(setup at the slow corner, on global route's parasitics):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup
     - Pins over the slew limit
     - Worst slew, share of its limit
   * - 1
     - -0.6 ps
     - 185
     - 285.4%
   * - 2
     - +11.3 ps
     - 0
     - 96.7%
   * - 3
     - +11.0 ps
     - 1
     - 102.7%
   * - 4
     - +13.1 ps
     - 0
     - 85.1%
   * - 5
     - +9.4 ps
     - 0
     - 91.7%
   * - slew 1, slew 2
     - +11.0 ps, +11.2 ps
     - 0, 0
     - 94.5%, 88.4%
   * - after repair
     - +10.4 ps
     - 0
     - 89.2%

Each round repairs slew to 60% of each pin's limit and then routes every
net again. The nets over 60% when a round began fell from 638 in the first
to 69, 37, 21, 15, 13 and 11 in the later ones, but the worst pin stayed
between 85% and 103% of its limit: the rounds never reached the 20% room
sought, and the stage ended with the worst pin 10.8% under its limit. The
stage's report lists only pins over their limit, so it does not name that
pin.

The top's detailed route ran every iteration, 0 to 62. It left 21,106
markers after the first, 51 after the eighth, 15 after the ninth to
eleventh, then 1 from the 12th to the last: an M6 short between lane 4 and
the net ``g_row[1].level[9]`` at (32.469, 360.000) to (32.491, 360.032) um,
on lane 4's west edge. The route gave 1,154,724 um of wire and 599,211
vias. The ECO swapped 20 cells; the worst slew on the extracted wires
before it was 313.2 ps at SS on ``u_dispatch/wire5830/A``, whose driver it
gave a faster flavour.

The short, read from the routed database in an OpenROAD session:
``g_row[1].level[9]`` reaches lane 4's pin ``grp_level[9]`` down an M7
track at x = 32.464 um, 64 nm inside the lane's west edge, from y =
393.808 um to 360.016 um, then by a VIA67 and 22 nm of M6 to the pin. The
pin is 0.069 um long, from the edge to x = 32.469 um, and the lane's
abstract covers M6 over the whole lane with an obstruction. The via's M6
landing reaches 27 nm either side of its centre, to x = 32.491 um, and so
past the pin's end into the obstruction. M7 is free over the lanes, so any
via dropped from an M7 track inside a lane's pin edge gives this short.
The three shorts of ``0157d20`` (section release_10) lie on lane 0's west
edge 45 and 80 nm inside it (x = 32.445 and 32.480 um), two of them below
the lane's pins, so their places fit the same class; their wires were not
read.

The mend is in the top's flow on main: ``lane_pin_keepout.tcl`` puts an M7
routing obstruction along each lane edge that carries M6 pins, from 0.1 um
outside it to 0.3 um inside, over the lane's height, before global route;
``post_detail_route.tcl`` removes them after the detailed route. On
release_12's routed top the 16 keep-outs cover no M7 supply strap, and two
nets' M7 wires lie in them: ``g_row[1].level[9]`` and ``net8015``. On
release_12's global-route database, with the keep-outs, a new global route
in a single-threaded OpenROAD session ended with no overflow, and M7's resource fell
by 0.14% (1,548,521 to 1,546,368). No layout has yet been built with them.

Sign-off of release_12's top, against ``0157d20``'s:

.. list-table::
   :header-rows: 1

   * - Item
     - ``0157d20``, two other machines
     - release_12
   * - ``electrical:slew/func/SS``
     - 2 pins over 0.32 ns: ``u_dispatch/wire5949/A`` 0.3502 ns,
       ``u_dispatch/wire5965/A`` 0.3488 ns
     - passed: none over, worst ``u_dispatch/wire5830/A`` 0.3052 ns
   * - ``electrical:slew/func/TT``
     - the same pins, 0.3472 and 0.345 ns
     - passed: worst the same pin, 0.3017 ns
   * - ``electrical:slew/func/FF``
     - the same pins, 0.3475 and 0.3442 ns
     - passed: worst the same pin, 0.3011 ns
   * - ``electrical``, 3 more items
     - failed, not named in that run's summary
     - ``slew/shift/SS``, ``TT`` and ``FF``: passed, with the same worst
       pin and figures as in ``func``
   * - ``electrical``, the pending row ``cuero_rdo:electrical:slew/*``
     - (no such row then)
     - failed: nothing failed under it, and sign-off asks for its removal
   * - ``routing:rules/Short/M6``
     - 3 shorts at lane 0's west edge: ``_0424_`` at (32.445, 33.552) um,
       ``g_row[0].level[184]`` at (32.445, 34.128) and (32.480, 61.200) um
     - 1 short at lane 4's west edge: ``g_row[1].level[9]`` at (32.480,
       360.016) um

The electrical check of release_12 has 14 items: slew and capacitance in
each mode at each corner, the port buffers and the pending row. In
release_12 the worst slew in ``shift`` is the one in ``func``, on the same
pin with the same figure at each corner, since the same wires set it. By
that and by the item list, the three unnamed items of ``0157d20`` are taken
to be ``slew/shift/SS``, ``TT`` and ``FF``; that run's own report was not
seen here.

The top's sign-off ended at 08:18 with ``SIGNOFF FAIL cuero_rdo (not
signed off): 25 passed; failed: electrical; open: routing, slack, record``.
``electrical`` failed only on its stale pending row, ``routing`` and
``slack`` were open on their pending rows, and ``record`` on its pending
row, with 8,050.2 um2 of cells against the recorded 8,417.3 and setup
-37.0 ps against +26.2 ps. DRC (3 of 3 items, 5,598 s), LVS and IR drop
passed, as did the other checks. The
own scripts beside it:
``four_state``, ``scan_shift``, ``vt_mix``, ``outline`` and
``netlist_bench`` passed (24 runs, 34,196 transfers at the model's cycle),
``lane_power`` passed, and ``flat_timing`` failed on setup -43.1 ps at SS
in ``func``, from lane 7 to ``scan_out[0]`` (the ``flat_timing`` pending
row's class); its least lane input delay was 18.3 ps at FF in ``shift``,
at lane 3's ``lrate_credit``, over the lanes' 17 ps.

The slew items pass with 14.8 ps to spare at SS, on a pin that ends a long
wire (0.3052 ns at SS against 0.3011 ns at FF). The repair after global
route left the worst pin 10.8% under its limit, not the 20% sought, so
this pass rests on release_12's route, and another route may take that
margin: the slew mend of ``7004113`` is not yet shown to hold whichever
route the detailed router gives.

Step times
----------

``make signoff`` takes the lane's build, then the top's build beside the
lane's sign-off, then the top's sign-off beside the own scripts. release_8
ran alone on its machine and took 5 h 27 min. rebuild_1 rebuilt release
1.0's back end on 8 cores of this machine while other runs used the other
seven, and its steps took:

.. list-table::
   :header-rows: 1

   * - Step
     - rebuild_1
   * - lane: synthesis, floorplan, placement
     - 100 s, 104 s, 663 s
   * - lane: clock tree, global route
     - 412 s, 675 s
   * - lane: detailed route, final report and GDS
     - 3,904 s, 567 s
   * - lane: views for the top
     - 288 s
   * - top: synthesis to placement
     - 713 s
   * - top: clock tree
     - about 5 min
   * - top: global route with its repair
     - about 75 min
   * - top: detailed route
     - about 64 min
   * - top: ECO, final report and GDS
     - about 16 min
   * - top: whole build, placement to GDS
     - 2 h 51 min (release_8: 2 h 46 min)

The detailed routes take most of the time, and they slow down when other jobs
share the machine: lane_be_6's detailed route took 5,440 s beside rebuild_1's
top, trial runs and the landing checks, against rebuild_1's 3,904 s with trial
runs alone beside it. Start the release run alone on the machine, pinned with
``taskset``, at the start of a session; its step times, and whether anything
else ran beside it, go into its record.
