Top timing in the RTL
=====================

Top 8 placed at -1,339.3 ps because three paths of the dispatcher and the
collector had more logic than a cycle holds once the units sit 690 um apart
in their strips. The RTL was changed in five steps and the top was placed
after each, with ``make top-place FLOW_THREADS=4`` on a private copy of the
committed flow, the lane views of the placed lane and ideal clocks. Every
figure is at SS and is an estimate, since the lane views rest on the SRAM's
typical-only model. Run A1 used the back end's working flow with scan
stitching, so it does not compare directly with the others.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL change
     - Cells (flops)
     - WNS / TNS ps
     - Failing endpoints
     - Worst path
   * - top 8
     - as before
     - 32,483 (7,133)
     - -1,339.3 / -955,778
     - 1,323
     - ``u_collect/command[13]`` to ``u_dispatch/holds_head[8]``
   * - A1
     - every signal between the units registered on both sides, the command
       taken before its checks, gate enables written at the write pointer,
       entries freed after ``status_armed`` falls, the four rules
     - 35,364 (7,789)
     - -91.1 / -414
     - 37
     - chain 4's last flop to ``scan_out[4]`` (functional output delay)
   * - A2
     - ``rst_n`` into a register of each unit, stream forwarding resolved at
       load
     - 35,671 (7,852)
     - -101.2 / -13,490
     - 378
     - ``u_dispatch/skid_tag[0][31]`` to ``u_dispatch/first_fields[2][88]``
   * - A3
     - ``first_fields`` and ``engine_round`` written for every head, lookup
       decoded after its register
     - 35,315 (7,820)
     - -26.7 / -664
     - 55
     - ``u_dispatch/skid_tag[0][19]`` to ``u_dispatch/stream_engine[2][3]``
   * - A4
     - stream table written for every head, ``order_room`` and ``any_open``
       registered
     - 35,432 (7,822)
     - +10.7 / 0
     - 0
     - ``rst_n`` to ``u_dispatch/rst_pin_q`` (wire only)

The worst register-to-register path of A4 is the commit check into
``grp_valid`` (+59.3 ps). The cross-die copies keep about 340 to 356 ps each
way over roughly 650 um of repeated wire. Hold at FF before the tree is
+15.9 ps. Note that A2 lost 72 ps against A1 on a change that only removed
logic, so placement alone moves the dispatcher by about that much, and the
margin of A4 is thin.

The commit now reaches the dispatcher one cycle later: the command is taken
in cycle 2 after ``commit_valid`` (was 1), and the marker and
``commit_ready`` come in cycle 4 (was 3). The rate path stays at 5 cycles,
and the workload measures 97.9% (was 98.1%). The bench passes all ten runs
on the new cycle tables.

Not run with this RTL: the back end's flow through the tree and routing,
which the next top runs take.
