Release 1.7: both speed grades from a clean checkout
====================================================

Release 1.7 is a full layout of new RTL. A header that interrupts a command
is loaded at once, and the interrupted command waits in a queue of four for
its reject token, so the new command's range beats are taken in the cycles
after its header. Synthesis leaves out the kit's full adder, whose arc
between its two outputs the timing models drop (runs/models_01.rst). The
record run was made in the project checkout on the layout built there from
commit 1dced8f. The release run and the hand-off run were made in a
shallow clone with no tags and no history, an empty build folder and an
empty HOME (``env -i`` with the tools' paths only), on the thread counts that
``make`` sets, with the locked limits beside the clone so that sign-off's
lock check applies. ``signoff/pending`` is empty, so both grades ran with the
release bars.

Runs
----

============================================ ========= ============ ==============================================
Run                                          Commit    Time         Verdict
============================================ ========= ============ ==============================================
``make signoff SIGNOFF_ARGS=--record``       1dced8f   78 min 53 s  SIGNOFF PASS for both grades, 30 checks each
                                                                    with the lock check; 27 of 27 planted faults
                                                                    caught in each grade; runs/signoff.csv
                                                                    written; every project check passed
``.ci/run`` in a fresh clone, empty HOME     89c520c   25 min 29 s  passed, while the release run was going on;
                                                                    6 runs reach the first common clock edge
``make signoff SIGNOFF_ARGS=--release``      89c520c   85 min 54 s  layout built from synthesis, GDS equal to the
                                                                    project checkout's (SHA-256 8fc3b875...);
                                                                    1.3 GHz grade SIGNOFF PASS, 31 checks with
                                                                    the lock and record checks; 1.2 GHz grade
                                                                    SIGNOFF FAIL: 30 checks passed and the faults
                                                                    check stopped on a full disk (below); every
                                                                    project check passed
``signoff run`` 1.2 GHz grade, ``--release`` 89c520c   29 min 52 s  run again alone in the same clone on the same
                                                                    layout after the disk was cleared: SIGNOFF
                                                                    PASS, 31 checks with the lock and record
                                                                    checks, 27 of 27 planted faults caught
``make handoff-checks``, ``make handoff``    89c520c   20 min 16 s  in the same clone, during the run above:
                                                                    the 12 SDC files pass the check against the
                                                                    project's constraints, presetn's rules
                                                                    included; the 8 models within 1.44 ps of the
                                                                    block; pin order equal; 28 views equal
                                                                    handoff/MANIFEST; then the hand-off reports
                                                                    from both grades' PASS runs
============================================ ========= ============ ==============================================

Commit 89c520c differs from 1dced8f only in runs/signoff.csv, which the
record run wrote. Two earlier runs of ``make handoff-checks`` in the clone,
made while the release run went on, did not finish: the first stopped with
"no space left on device", and the second ended during the models check of
the 1.3 GHz grade with no verdict and no error message, for a cause that was
not found. The third, above, passed.

Interrupting headers, before and after
--------------------------------------

The bench's cases of a header that interrupts a command, on release 1.6's
intake (the planted fault ``intake_interrupt_waits_for_loaded``, in the
helper builds of the bench and in the simulator) and on release 1.7's. The
first case is three commands with every return held 3,000 cycles, the second
of them cut after one range beat by the header of the third. The second is
twelve commands from an FTL that holds ``mupd_ready`` low inside each
descriptor, every second one cut. The third has two interrupting headers in
a row behind pending reads and a header cut right after itself, and the
fourth five interrupting headers in a row.

====================== ================================ ================================
Case                   release 1.6's intake             release 1.7's intake
====================== ================================ ================================
three commands         last range beat of the third     its three range beats in the
                       3,903 cycles after its header    three cycles after its header
twelve commands        no progress from about cycle     finishes; the largest run ends
                       106,900                          at cycle 134,083
two in a row           fails                            every range beat taken at its
                                                        first offer
five in a row          fails                            the fifth waits for the oldest
                                                        interrupted command to leave;
                                                        each rejected update in order
====================== ================================ ================================

A trial run with eight reads outstanding behind held returns and nine
interrupting headers in a row held the ninth header while the reject tokens
ahead waited for a place among the nine reads and tokens that the realigner
holds in order. The bench's count of waiting commands, which leaves those
tokens out, is listed as a weakness (doc/verification.rst). The trial is
not among the bench's runs. A second trial, with a command of six 128-block
ranges, five interrupting headers in a row and an FTL that holds
``mupd_ready`` low inside each descriptor, stopped making progress at cycle
15,767, as the rule for a fifth header allows. The integration notes limit
such an FTL to four interrupting headers in a row.

Verdict lines of the release run:

.. code-block:: text

   signoff run signoff/heliotrope_sce.toml --release --out build/signoff/heliotrope_sce
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  rtl          7 of 7 items passed, 321 s
   PASS  bench        18 of 18 items passed, 525 s
   PASS  slack        72 of 72 items passed, 767 s
   PASS  drc          3 of 3 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 838 s
   PASS  clocks       21 of 21 items passed, 1209 s
   PASS  sdc          32 of 32 items passed, 1210 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       27 of 27 items passed, 570 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS heliotrope_sce: 31 passed; not applicable: frozen, antenna, levels

   signoff run signoff/heliotrope_sce_1300.toml --release --out build/signoff/heliotrope_sce_1300
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  bench        18 of 18 items passed, 500 s
   PASS  rtl          7 of 7 items passed, 541 s
   PASS  slack        72 of 72 items passed, 692 s
   PASS  drc          3 of 3 items passed, 821 s
   PASS  mutants      2 of 2 items passed, 856 s
   PASS  clocks       21 of 21 items passed, 1229 s
   PASS  sdc          32 of 32 items passed, 1230 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       27 of 27 items passed, 585 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS heliotrope_sce_1300: 31 passed; not applicable: frozen, antenna, levels

Figures against release 1.6
---------------------------

The record run's figures, which the release run's record check held within
its tolerance:

=============================================== ==================== ====================
Figure                                          Release 1.7          Release 1.6
=============================================== ==================== ====================
FULL setup at SS, 1.3 GHz                       +28.1 ps             +25.6 ps
FULL setup at SS, 1.2 GHz                       +62.4 ps             +63.1 ps
LOW setup at SS                                 +278.6 ps            +291.9 ps
SHIFT setup at SS, 1.3 GHz and 1.2 GHz          +454.6, +518.7 ps    +607.4, +671.5 ps
hold at FF, every mode                          +7.2 ps              +7.2 ps
hold at SS                                      +22.4 ps (SHIFT)     +30.4 ps
power, 1.3 GHz and 1.2 GHz (estimates)          181.951, 168.260 mW  181.410, 167.760 mW
synthesized cells                               31,348               30,494
placed cells                                    40,269               39,805
standard-cell area                              7,121.2 um2          6,980.8 um2
wire                                            743,085 um           724,570 um
timed endpoints                                 117,645              115,384
IR drop, 1.3 GHz and 1.2 GHz (estimates)        2.27%, 2.10%         2.28%, 2.11%
planted faults caught                           27 of 27             26 of 26
=============================================== ==================== ====================

The worst FULL path of both grades is ``mupd_ready`` into the map update
queue's count of released records (``released[1]``), where release 1.6's was
``rret_tag[3]`` into the port stage. LOW and SHIFT lost margin on the new
layout and keep their targets. The DRC draws of runs/drc_draws_01.rst were not
made on this layout.

The release run's 1.2 GHz grade ran its faults check while the disk that
holds the build folders was full, with copies of earlier runs' builds on it.
Sign-off stopped the check with its own traceback:

.. code-block:: text

   ERROR faults       9 of 10 items passed, 383 s
           error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory')); see .../build/signoff/heliotrope_sce/faults.traceback
   SIGNOFF FAIL heliotrope_sce (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The earlier builds were removed, and the grade was run again alone with the
release bars in the same clone, on the same layout.
