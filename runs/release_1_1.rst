Release 1.1: whole sign-off and hand-off from a clean checkout
=============================================================

Release 1.1 changes the hold repair, the macro clocks and the flow's reading of
the output ports (runs/hold_cells_01.rst); the RTL, the constraints, the
outline, the pins and the interface are release 1.0's. It was built and checked
in a clean checkout with an empty build folder and an empty HOME (``env -i``
with the tools' paths only), on the thread counts that ``make`` sets.

Runs
----

============================================ ========= ============ ==============================================
Run                                          Commit    Time         Verdict
============================================ ========= ============ ==============================================
``make signoff SIGNOFF_ARGS=--record``       3f9d407   29 min 48 s  the layout and the 14 kept views built from the
(layout, kept views, sign-off, own checks)                          sources; SIGNOFF PASS, 29 checks;
                                                                    runs/signoff.csv written; every project check
                                                                    passed
``make signoff SIGNOFF_ARGS=--release``      6a0c67e   15 min 25 s  SIGNOFF PASS, 30 checks with the record; every
                                                                    project check passed
``make handoff handoff-checks``              6a0c67e   8 min 7 s    every view built; the six SDC files equal the
                                                                    project's constraints in every port group;
                                                                    the four models within 1.31 ps of the block;
                                                                    pin order equal; 18 views equal
                                                                    handoff/MANIFEST
``.ci/run`` in a fresh clone                 5c4c656   3 min 56 s   passed
============================================ ========= ============ ==============================================

Commit 6a0c67e differs from 3f9d407 only in runs/signoff.csv and the steps
table of tools/README.rst, so the release run found the layout of the record run up to
date and rebuilt nothing. The record run's GDS has the SHA-256 of
handoff/MANIFEST, which was written from the trial build of commit a9cfb3b, so
the layout repeats from the sources. The lock check is not applicable in a
checkout without the locked limits beside it; the project's own checkout
compares them (``signoff lock`` passed there, and CI's sign-off run includes
it).

Verdict lines of the release run:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  drc          3 of 3 items passed, 450 s
   PASS  slack        72 of 72 items passed, 392 s
   PASS  ir           2 of 2 items passed, 666 s
   PASS  clocks       21 of 21 items passed, 808 s
   PASS  faults       12 of 12 items passed, 94 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS heliotrope_sce: 30 passed; not applicable: lock, frozen, antenna, levels

The project's own checks after it: 16 chains shifted with 0 mismatches, no
unknown control output in the four-state simulation, the floorplan, scan and
SLVT targets (7.6% of 38,307 cells) passed, the clock report passed at SS and
FF in FULL and LOW, the pin order equals the committed files, and the
clock-root bench gave a worst switch of 8.834 clk_b cycles and a narrowest
pulse of 416.667 ps over 8 seeds.

Figures
-------

============================== ====================== ====================== ======================
Figure                         Release 1.1            Release 1.0            Limit
============================== ====================== ====================== ======================
Setup, FULL at SS              +43.5 ps               +49.2 ps               at least +40 ps
Setup, LOW at SS               +259.4 ps              +265.3 ps              at least +200 ps
Setup, SHIFT at SS             +639.0 ps              +659.8 ps              no violation
Hold at FF, every mode         +7.2 ps                +12.0 ps               at least +6 ps
Hold at SS, every mode         +21.2 ps               +43.2 ps               no violation
Port skew (sign-off)           18.4 ps                20.9 ps                41.7 ps window
Hold cells                     1,774, 131.1 um2       5,706, 476.5 um2       3,000, 300 um2
Cell area                      6,875.8 um2            7,218.9 um2            at most 7,000 um2
Placed cells                   38,307                 42,207                 about 50,000
Die area                       62,814 um2             62,814 um2             at most 62,815 um2
Utilization                    55.7%                  56.2%                  none
Power                          167.3 mW (estimate)    168.2 mW (estimate)    none
Static drop                    2.10% (estimate)       2.10% (estimate)       3%
Router and DRC violations      0                      0                      0
============================== ====================== ====================== ======================

Hold at SS is SHIFT's; FULL and LOW hold +38.6 ps there. The hold cells are
counted by ``make hold-buffers`` on the layout whose GDS the release run built
(runs/hold_cells_01.rst), the other figures are sign-off's. Release 1.0's
figures come from runs/release_1_0.rst, its hold cells from the rebuild of tag
``v1.0``, whose GDS equals release 1.0's manifest.
