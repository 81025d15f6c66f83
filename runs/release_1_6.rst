Release 1.6: both speed grades from a clean checkout
====================================================

Release 1.6 is a full layout of new RTL. The command port takes a header
only when the range table is free, and ``presetn`` is timed as an APB input
on ``pclk`` in the block and in the timing models. The record run was made in
the project checkout on the layout built there from commit 9d56032. The
release run and the hand-off run were made in a shallow clone with no tags
and no history, an empty build folder and an empty HOME (``env -i`` with the
tools' paths only), on the thread counts that ``make`` sets, with the locked
limits beside the clone so that sign-off's lock check applies.
``signoff/pending`` is empty, so both grades ran with the release bars.

Runs
----

============================================ ========= ============ ==============================================
Run                                          Commit    Time         Verdict
============================================ ========= ============ ==============================================
``.ci/run`` in a fresh clone, empty HOME     d6a0889   13 min 19 s  failed: coverage and mutants on the random
                                                                    framing run (below); every other target
                                                                    passed
``make signoff SIGNOFF_ARGS=--record``       d6a0889   stopped      stopped before its coverage check, once CI
                                                                    had failed
``make signoff SIGNOFF_ARGS=--record``       9d56032   75 min 22 s  SIGNOFF PASS for both grades, 30 checks each
                                                                    with the lock check; 26 of 26 planted faults
                                                                    caught in each grade; runs/signoff.csv
                                                                    written; every project check passed
``.ci/run`` in a fresh clone, empty HOME     d94bb70   20 min 19 s  passed, while the release run was going on
``make signoff SIGNOFF_ARGS=--release``      d94bb70   81 min 39 s  layout built from synthesis, GDS equal to the
                                                                    project checkout's (SHA-256 04632f67...);
                                                                    SIGNOFF PASS for both grades, 31 checks each
                                                                    with the lock and record checks; every
                                                                    project check passed
``make handoff handoff-checks``              d94bb70   21 min 25 s  every view of both grades built; the 12 SDC
                                                                    files pass the check against the project's
                                                                    constraints, presetn's rules included; the 8
                                                                    models within 1.38 ps of the block, each with
                                                                    presetn's arcs; pin order equal; 28 views
                                                                    equal handoff/MANIFEST
============================================ ========= ============ ==============================================

Commit d94bb70 differs from 9d56032 only in runs/signoff.csv, which the
record run wrote. The hand-off run was made in the clone of the release run
after it ended, so it built the views from that run's layout and took its
sign-off reports.

A sign-off run of the timing groups on the first layout (``--only``, 1.3 GHz
grade) failed the sdc check once ``presetn`` had an input delay on ``pclk``:

.. code-block:: text

   fail input_delay/FULL: presetn: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns against the mean clock arrival at SS)
   fail input_delay/LOW: presetn: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns against the mean clock arrival at SS)

The locked limits give the APB budget to the ports named ``apb_*``, and
``presetn`` is not among them. The common sign-off configuration now gives
``presetn`` the same 2.0 ns in FULL and LOW, which the requirements set for
the APB ports; the sdc check passed with it in both grades.

CI at commit d6a0889 failed the coverage and mutants checks on the random
framing run (seed 13), which counts for those checks alone:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 218 s
           error run: run test=framing,seed=13,malformed=20,foreign=20,resets=10 of heliotrope_sce_tb does not pass: BENCH FAIL: 1 error(s) in test framing, after: ERROR 30568.100 ns cycle 36589: the rate of foreign units and core resets left one of their kinds untried

With the new descriptor intake the run's traffic took another course and
sent no foreign unit to a stale slot (``foreign units for a free slot 10, for
a stale slot 0``). The bench now sends one to the first stale slot of a run
while none has been sent, and draws its random numbers as before otherwise
(commit 9d56032). Both grades then passed the bench and coverage, and the
coincident-edge runs gave 6 runs through the first common edge, all passing.

Verdict lines of the release run:

.. code-block:: text

   signoff run signoff/heliotrope_sce.toml --release --out build/signoff/heliotrope_sce
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  bench        18 of 18 items passed, 514 s
   PASS  rtl          7 of 7 items passed, 576 s
   PASS  slack        72 of 72 items passed, 652 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 797 s
   PASS  clocks       21 of 21 items passed, 1172 s
   PASS  sdc          32 of 32 items passed, 1173 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       26 of 26 items passed, 605 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS heliotrope_sce: 31 passed; not applicable: frozen, antenna, levels

   signoff run signoff/heliotrope_sce_1300.toml --release --out build/signoff/heliotrope_sce_1300
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 5 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  rtl          7 of 7 items passed, 320 s
   PASS  bench        18 of 18 items passed, 485 s
   PASS  slack        72 of 72 items passed, 657 s
   PASS  drc          3 of 3 items passed, 780 s
   PASS  mutants      2 of 2 items passed, 813 s

Figures against release 1.5
---------------------------

The record run's figures, which the release run's record check held within
its tolerance:

=============================================== ==================== ====================
Figure                                          Release 1.6          Release 1.5
=============================================== ==================== ====================
FULL setup at SS, 1.3 GHz                       +25.6 ps             +45.4 ps
FULL setup at SS, 1.2 GHz                       +63.1 ps             +91.7 ps
LOW setup at SS                                 +291.9 ps            +309.7 ps
SHIFT setup at SS, 1.3 GHz and 1.2 GHz          +607.4, +671.5 ps    +584.2, +648.3 ps
hold at FF, every mode                          +7.2 ps              +7.2 ps
hold at SS                                      +30.4 ps (SHIFT)     +25.6 ps
power, 1.3 GHz and 1.2 GHz (estimates)          181.410, 167.760 mW  181.904, 168.216 mW
synthesized cells                               30,494               30,386
placed cells                                    39,805               38,853
standard-cell area                              6,980.8 um2          6,941.9 um2
wire                                            724,570 um           738,879 um
timed endpoints                                 115,384              115,290
IR drop, 1.3 GHz and 1.2 GHz (estimates)        2.28%, 2.11%         2.28%, 2.11%
planted faults caught                           26 of 26             25 of 25
=============================================== ==================== ====================

The worst FULL path of both grades is ``rret_tag[3]`` into the port stage's
register of a beat with another tag (``port_other``), which release 1.5 made
in spare cells and which is now synthesized with the rest of the reorder
buffer. The DRC draws of runs/drc_draws_01.rst were not made on this layout.
