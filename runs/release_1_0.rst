Release 1.0: whole sign-off and hand-off from a clean checkout
=============================================================

The release was built and checked in a clean checkout with an empty build
folder and an empty HOME (``env -i`` with the tools' paths only), on the
thread counts that ``make`` sets.

Runs
----

========================================= ========= ============ ==============================================
Run                                       Commit    Time         Verdict
========================================= ========= ============ ==============================================
``make signoff`` (layout and kept views   efe7049   11 min 52 s  the layout and the 14 kept views built; the
from the sources)                                                sign-off refused ``--release`` with
                                                                 ``--record`` in one run
``signoff run --record``                  efe7049   15 min 45 s  SIGNOFF PASS, 29 checks; runs/signoff.csv
                                                                 written
``make signoff SIGNOFF_ARGS=--release``   bccc065   18 min 52 s  SIGNOFF PASS, 30 checks with the record;
                                                                 every project check passed
``make handoff handoff-checks``           bccc065   9 min 6 s    every view built; the constraints, models and
                                                                 pin order passed; the manifest check failed
                                                                 on the two SPEF files (the date of writing)
``make handoff handoff-checks``, SPEF     e3af23b   13 min 15 s  every view built; constraints, models, pin
rebuilt                                                          order passed; 18 views equal handoff/MANIFEST
``.ci/run`` in a fresh clone              efe7049   4 min 17 s   passed
========================================= ========= ============ ==============================================

Commit bccc065 adds only runs/signoff.csv to efe7049, so the release run
found the layout of the first run up to date and rebuilt nothing. Commit
e3af23b leaves the date out of the hand-off SPEF header; the second hand-off
run in the same checkout rebuilt the SPEF files and what is made from them
(the plain SDC files and the timing models), and checked them again. The lock
check is not applicable in a checkout without the locked limits beside it;
the project's own checkout compares them (CI's sign-off run includes it).

Verdict lines of the release run:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 155 s
   PASS  drc          3 of 3 items passed, 507 s
   PASS  slack        72 of 72 items passed, 530 s
   PASS  ir           2 of 2 items passed, 569 s
   PASS  clocks       21 of 21 items passed, 1001 s
   PASS  faults       12 of 12 items passed, 110 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS heliotrope_sce: 30 passed; not applicable: lock, frozen, antenna, levels

The project's own checks after it: 16 chains shifted with 0 mismatches (805
cycles), no unknown control output in the four-state simulation, the
floorplan, scan and SLVT targets (7.8% of 42,207 cells) passed, the clock
report passed at SS and FF in FULL and LOW, and the clock-root bench gave a
worst switch of 8.834 clk_b cycles and a narrowest pulse of 416.667 ps over
8 seeds.

Figures
-------

============================== ====================== ======================
Figure                         Release run            Limit
============================== ====================== ======================
Setup, FULL at SS              +49.2 ps               no violation
Setup, LOW at SS               +265.3 ps              no violation
Setup, SHIFT at SS             +659.8 ps              no violation
Hold at FF, every mode         +12.0 ps               no violation
Hold at SS, every mode         +43.2 ps               no violation
Port skew (sign-off)           20.9 ps                41.7 ps window
Placed cells                   42,207                 about 50,000
Die area                       62,814 um2             at most 62,815 um2
Utilization                    56.2%                  none
Power                          168.2 mW (estimate)    none
Static drop                    2.10% (estimate)       3%
Router and DRC violations      0                      0
============================== ====================== ======================
