Top fixes after top_be_14
=========================

Runs that judged fixes for the misses of top_be_14's whole sign-off (top
repair record) on that run's own databases, without building the top
again. Each ran on 3 or 4 cores beside the release run ``release_5``.

Scan inputs in functional mode (top_be_14 scan constraint)
-----------------------------------------------------------

top_be_14 missed setup at SS in ``func`` only on ``scan_in[1]`` and
``scan_in[2]`` into lane 0's scan inputs (-77.8 ps). In ``func``,
``scan_en`` is held low by case analysis, so every chain head takes its
functional data and a scan input reaches no state. The top's own chain
heads see that case, but the lanes' timing views keep their scan arcs for
``shift`` mode and cannot, so the top timed ``scan_in[3:0]`` into lane 0
against the functional budget of half a period.

The functional constraints now declare the paths from ``scan_in[3:0]``
false, with the reason above them. ``scan_in[4]`` and ``scan_in[5]`` enter
the top's own chains and stay timed: a false path from all six removed the
bound of the crossing from ``scan_in[5]`` into the ``aclk`` chain, and
``constrained`` failed on it (run ``top_be_14 scan constraint, first``).
The flow's own constraints keep every scan input timed, so that the shift
paths still get repair. Shift mode times the scan inputs to the 2.0 ns test
budget, as before.

The testbench now drives ``scan_in`` with a random value at every falling
clock edge while ``scan_en`` is low, which is every cycle of every test, and
its scoreboard checks every output against the reference model as before.
That is the assertion behind the false path. Whether it fails on a netlist
in which a scan input does reach functional state was not tried.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - bench, RTL
     - ``signoff run --only lock,design,bench`` with the new testbench
     - 14 of 14 bench items pass
   * - top_be_14 scan constraint, first
     - ``--only gatesim,slack,exceptions,constrained,sdc`` on top_be_14's
       final database, false path from all six scan inputs
     - gatesim 20 of 20 pass on the layout netlists with the random scan
       inputs; slack passes all 30 timing items; constrained fails on the
       ``scan_in[5]`` crossing (above)
   * - top_be_14 scan constraint
     - ``--only slack,exceptions,constrained`` on the same database, false
       path from ``scan_in[3:0]``
     - every timing item passes in both modes and at every corner: setup
       +8.8 ps at SS in ``func`` (``g_lane[7].u_lane/scan_out[1]`` to
       ``scan_out[1]``), +20.9 ps to a register (``scan_in[5]`` into the
       ``aclk`` chain), hold +4.1 ps at FF; constrained 19 of 19 and
       exceptions 3 of 3 pass

Both runs failed only on the pending row for slack, which is removed.
These are partial runs (``--only``), so they are no sign-off, and their
figures rest on the SRAM's typical-only view and are estimates.
