Release 1.3: both speed grades from a clean checkout
====================================================

Release 1.3 signs off one new layout in two speed grades, ``heliotrope_sce``
at 1.2 GHz and ``heliotrope_sce_1300`` at 1.3 GHz, on release 1.2's outline,
pins and pin order (runs/speed_1300_01.rst to runs/speed_1300_03.rst). It
was built and checked in a shallow clone with no tags and no history, an
empty build folder and an empty HOME (``env -i`` with the tools' paths
only), on the thread counts that ``make`` sets. ``signoff/pending`` is empty,
so both grades ran with the release bars.

Runs
----

============================================ ========= ============ ==============================================
Run                                          Commit    Time         Verdict
============================================ ========= ============ ==============================================
``make signoff SIGNOFF_ARGS=--record``       68b2999   50 min 11 s  the layout built from synthesis (9 min), the
                                                                    24 kept views built; SIGNOFF PASS for both
                                                                    grades, 29 checks each; runs/signoff.csv
                                                                    written; every project check passed
``make signoff SIGNOFF_ARGS=--release``      37f1e1c   37 min 48 s  the layout up to date; SIGNOFF PASS for both
                                                                    grades, 30 checks each with the record; every
                                                                    project check passed
``make handoff handoff-checks``              37f1e1c   20 min 31 s  every view of both grades built; the 12 SDC
                                                                    files equal the project's constraints in all
                                                                    84 port groups; the 8 models within 1.71 ps
                                                                    of the block; pin order equal; 28 views equal
                                                                    handoff/MANIFEST
``.ci/run`` in a fresh clone, empty HOME     37f1e1c   7 min 8 s    passed
============================================ ========= ============ ==============================================

Commit 37f1e1c differs from 68b2999 only in runs/signoff.csv, the documents,
the run records, the pictures and tools/README.rst, so the release run
rebuilt nothing. The layout of the record run has the GDS SHA-256
f75a4c20..., equal to that of the project's own build t13b, and every kept
view equalled the one built (the rebuilt check of both grades). The lock
check is not applicable in a checkout without the locked limits beside it;
the project's own checkout compares them (``signoff lock`` passed there, and
CI's sign-off runs include it).

Verdict lines of the release run:

.. code-block:: text

   signoff run signoff/heliotrope_sce.toml --release --out build/signoff/heliotrope_sce
   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 313 s
   PASS  mutants      2 of 2 items passed, 334 s
   PASS  slack        72 of 72 items passed, 496 s
   PASS  drc          3 of 3 items passed, 560 s
   PASS  ir           2 of 2 items passed, 770 s
   PASS  clocks       21 of 21 items passed, 980 s
   PASS  sdc          32 of 32 items passed, 982 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       15 of 15 items passed, 128 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS heliotrope_sce: 30 passed; not applicable: lock, frozen, antenna, levels

   signoff run signoff/heliotrope_sce_1300.toml --release --out build/signoff/heliotrope_sce_1300
   PASS  rebuilt      14 of 14 items passed, 5 s
   PASS  bench        17 of 17 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  mutants      2 of 2 items passed, 251 s
   PASS  lvs          7 of 7 items passed, 278 s
   PASS  slack        72 of 72 items passed, 515 s
   PASS  drc          3 of 3 items passed, 529 s
   PASS  ir           2 of 2 items passed, 638 s
   PASS  clocks       21 of 21 items passed, 973 s
   PASS  sdc          32 of 32 items passed, 974 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       15 of 15 items passed, 113 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS heliotrope_sce_1300: 30 passed; not applicable: lock, frozen, antenna, levels

The lines left out are the other checks of each run, all PASS or N/A as the
summary lines count them.

Worst paths by mode
-------------------

=========== ================================== ==================================
Mode        Release 1.2's block at 1.3 GHz     Release 1.3 at 1.3 GHz
=========== ================================== ==================================
FULL, SS    +4.0 ps, the realigner's guard     +36.7 ps, the realigner's guard
            contribution                       contribution
LOW, SS     +259.4 ps                          +304.6 ps
SHIFT, SS   +574.9 ps                          +524.4 ps
hold, FF    +7.2 ps                            +6.8 ps (SHIFT; FULL and LOW +7.2)
=========== ================================== ==================================

The figures before are those of the diagnosis run (runs/speed_1300_01.rst),
the ones after those of the release run. LOW runs from ``clk_b`` in both
grades, so its worst path is the same in both.

Area and power
--------------

========================== ============= ============= =============
Figure                     1.3 GHz grade 1.2 GHz grade Release 1.2
========================== ============= ============= =============
standard-cell area         6,860.8 um2   6,860.8 um2   6,875.8 um2
hold cells                 1,162, 92.9   1,162, 92.9   1,774, 131.1
                           um2           um2           um2
placed cells               38,252        38,252        38,307
SLVT share                 10.0%         10.0%         7.6%
power (estimate)           181.1 mW      167.5 mW      167.3 mW
static drop (estimate)     2.28%         2.10%         2.10%
========================== ============= ============= =============

The cell area fell by 15.0 um2: the hold cells are 38.2 um2 fewer, and the
RTL change, sizing and threshold voltage for the shorter period add 23.2 um2,
which the runs did not split further. No pipeline register was added. The
1.3 GHz grade's power counts the macros at their 1.2 GHz figures scaled by
the clock rate.

Project checks
--------------

After both grades in the release run, the project's own checks passed: 16
chains of the final netlist shifted with 0 mismatches (longest 773), no
unknown control output in the four-state simulation, the clock-root bench
at both periods (worst switch 8.834 clk_b cycles at 1.2 GHz and 8.789 at
1.3 GHz over seeds 1 to 8, narrowest pulse 416.667 ps and 384.616 ps, each
half the generated period), the clock report of the routed block, built
by the record run (skew 53.4 ps, insertion 321.3 ps, port group 17.0 ps at
SS in FULL), the
floorplan targets, the scan and SLVT targets (10.0% of 38,252 cells) and
the pin order, whose three files equal the routed DEF's.

``make model model-faults`` at commit 37f1e1c, outside CI: the message
model passed with 49,135 states and the pipeline model with 63,972, and both
changed copies of the message model failed their protocol check as
required.

Hand-off
--------

``make handoff handoff-checks`` built the GDS, LEF, netlist and SPEF, and
for each grade the plain SDC of FULL, LOW and SHIFT at SS and FF and the
timing models of FULL and LOW at SS and FF, each model in a session of its
own. Each SDC file, read alone, gave every port group the setup and hold
slack of the project's mode constraints on the same netlist and parasitics.
Each model, timed in a wrapper with the hand-off budgets, read no port more
than 1.71 ps above the flat block (tolerance 2.0 ps). The GDS has the
SHA-256 that handoff/MANIFEST gives, which was written from the project's
own build, so the layout repeats from the sources.

.. code-block:: text

   handoff-check-pins: 3 files equal the pin order of build/flow/final.def
   handoff-check-manifest: 28 views equal handoff/MANIFEST

What was not run
----------------

The clock-root bench in ``make signoff`` runs seeds 1 to 8. Its figures over
seeds 1 to 40 (8.972 and 8.811 cycles, seed 29 failing) come from the runs
of commits da9dbb1 and 3f9d407, and the control unit has not changed since.

Repeat on a new machine
-----------------------

The build machine was replaced after the release. Release 1.3 was rebuilt
at its tag's commit, 987d998, in a shallow clone with no tags or history, an
empty build folder and an empty HOME, on the new machine (Debian 13, the
same tool versions as tools/README.rst gives):

============================================ ========= ============ ==============================================
Run                                          Commit    Time         Verdict
============================================ ========= ============ ==============================================
``make signoff SIGNOFF_ARGS=--release``      987d998   60 min 15 s  the layout built from synthesis; SIGNOFF PASS
                                                                    for both grades, 30 checks each, the record
                                                                    check among them; every project check passed
``make handoff handoff-checks``              987d998   22 min 6 s   12 SDC files and 8 models passed, the largest
                                                                    model excess 1.71 ps; pin order equal; 28
                                                                    views equal handoff/MANIFEST
``.ci/run`` in a fresh clone, empty HOME     987d998   7 min 28 s   passed
============================================ ========= ============ ==============================================

The GDS has the SHA-256 f75a4c20... of the release, and each of the 34
figures of both grades in runs/signoff.csv equals the repeat's to the six
digits that the file keeps, so the release repeats on the new machine.

.. code-block:: text

   SIGNOFF PASS heliotrope_sce: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS heliotrope_sce_1300: 30 passed; not applicable: lock, frozen, antenna, levels
