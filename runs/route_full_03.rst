Third route: scan_out gated, hold ECO, first passing sign-off
=============================================================

Runs
----

Three layouts were built and signed off in turn, each with ``signoff run
signoff/heliotrope_sce.toml --record`` on the flow's build folder.

==== ======= ============================================================ =========================
Step Commit  Change                                                       Sign-off
==== ======= ============================================================ =========================
a    fa9cba9 each chain end reaches ``scan_out`` through an AND with      FAIL: gatesim, electrical,
             ``scan_mode``; FULL and LOW hold those AND inputs at 0 and   slack; sdc asks to remove
             give ``scan_out`` no output delay                            its pending rows
b    1e68fd8 a port buffer behind each gate; hold repair after global     slack still failed; run
             routing keeps 10 ps in place of 5; the bench checks          stopped after drc
             ``scan_out`` low outside scan mode
c    79ff62d hold ECO stage on the routed database (``flow/eco.tcl``)     SIGNOFF PASS, 28 checks
==== ======= ============================================================ =========================

Step a
~~~~~~

Crossings, constrained, exceptions and the sdc limits passed with the gate in
place, which settles the faults of ``signoff_full_02``. Three new faults
came up:

.. code-block:: text

   FAIL  gatesim      fail final/test=rate,seed=8: ... an output changed while scan_mode held
                        scan_clk and every other clock of the engine stopped
   FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between:
                        scan_out[0], scan_out[10], ...
   FAIL  slack        fail hold/SHIFT/FF: -7.5e-05 ns, scan_in[6] to
                        u_reorder.port_data[241]$_DFF_P_/SI; 1 of 37923 endpoints miss

The testbench's freeze check counted ``scan_out`` among the outputs that must
not move when ``scan_mode`` rises, but ``scan_out`` now follows ``scan_mode``
by design. The interface now states that ``scan_out`` is low outside scan
mode, the bench checks exactly that at every core edge, and it holds
``scan_out`` still from 1 ns after ``scan_mode`` rises. The new check fails
on the ungated netlist of ``route_full_02`` (``scan_out is b4f3 outside scan
mode`` in every gate-level run). The flow's port buffering leaves out nets
that case analysis holds constant, so the stitch now adds the buffer itself.

Step b
~~~~~~

The hold miss moved to -0.655 ps on the same path, while the flow read
+5.9 ps on it after detailed routing, in a session of all six scenes and
again in one of SHIFT at FF alone. Sign-off's data arrival at the flop is
352.0 ps against the flow's 357.1 ps; the cause of the difference was not
traced. A larger margin at global routing did not reach this path, whose
slack only shrinks in detailed routing.

Step c
~~~~~~

A new stage between detailed routing and fill extracts the routed wires,
times the three modes at SS and FF and repairs hold to 12 ps. Every net of
a cell that was added, resized or moved loses its wires and is routed again.

.. code-block:: text

   [INFO RSZ-0046] Found 22 endpoints with hold violations.
           0 |       0 |       0 |  +0.0% |   5.900 | u_reorder.port_data\[241\]$_DFF_P_/SI
       final |     225 |    1096 |  +0.3% |  14.829 | u_control.u_core_registers.commands\[0\]$_DFFE_PP_/SI
   eco: 1321 cells added, resized or moved, 2625 nets routed again
   eco: 0 violations left

=================================== =============== ============= ==============
Figure (flow's extraction)          route_full_02   step b        step c
=================================== =============== ============= ==============
FULL setup at SS                    +28.2 ps        +54.1 ps      +54.2 ps
LOW setup at SS                     +244.6 ps       +270.3 ps     +270.3 ps
Hold at FF, FULL and LOW            +8.3 ps         +8.3 ps       +14.8 ps
Hold at FF, SHIFT                   +5.9 ps         +5.9 ps       +14.8 ps
Skew, FULL and LOW                  37.5 ps         48.3 ps       48.3 ps
Insertion, FULL / LOW               319.4 / 320.7   312.8 / 314.4 312.8 / 314.4
Port registers about their mean     14.5 ps         16.8 ps       16.8 ps
Router violations                   0               0             0
=================================== =============== ============= ==============

Sign-off of step c
------------------

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       21 of 21 items passed
   PASS  sdc          32 of 32 items passed
   PASS  constrained  26 of 26 items passed
   PASS  crossings    13 of 13 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS heliotrope_sce: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

Worst paths in sign-off:

===== ============== ========= ===================================================================
Mode  Check          Slack     Path
===== ============== ========= ===================================================================
FULL  setup at SS    +57.2 ps  ``cmd_data[13]`` to ``u_command.u_intake.head_data[13]``
LOW   setup at SS    +273.5 ps ``cmd_data[13]`` to ``u_command.u_intake.head_data[13]``
SHIFT setup at SS    +637.2 ps ``u_control.u_clock_root.select_low`` to ``u_sync_a.first``
all   hold at FF     +14.0 ps  ``u_realigner.stage1[131]`` to ``u_packer.u_update.update[70]``
===== ============== ========= ===================================================================

Other sign-off figures: 46,181 placed cells, 56.8% utilization, 717,529 um of
signal wire, 169.0 mW on the workload at the FULL period, static IR drop
2.10% (14.7 mV). Power and IR drop rest on the specification's macro power
figures and are estimates, and every path through a macro rests on typical
timing views with a 10% derate. The DRC deck ran on 133 of the die's 663
windows, as sign-off draws them, and 71,896 markers fall in the 15 rules that
stock blocks break too.

Clean rebuild
-------------

``make signoff`` was run on a clean checkout of commit 3d82928, with an empty
build folder and an empty home folder. It rebuilt the layout with the same
figures (skew 48.3 ps, insertion 312.8 and 314.4 ps), ended in ``SIGNOFF PASS
heliotrope_sce: 28 passed`` with the record check matching runs/signoff.csv
(19 of 19 items), and every project check passed: the scan shift, the
four-state simulation, the clock-root bench, the clock report, the floorplan
check and the targets (SLVT 7.1% of 46,181 cells). It took 21 minutes. The
lock check did not apply in that checkout's location and passed in the runs
above.

Final run
---------

``make signoff`` at commit 7b9dcf0, after the testbench's added reset check
and the hand-off changes, on the same layout: ``SIGNOFF PASS heliotrope_sce:
29 passed`` (the lock check included), the record check 19 of 19 items, and
every project check passed, in 15 minutes.
