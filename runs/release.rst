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
