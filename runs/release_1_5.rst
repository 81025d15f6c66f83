Release 1.5: both speed grades from a clean checkout
====================================================

Release 1.5 is the metal-only change of release 1.4's block that frames map
units on the read-return port (runs/eco_metal_04.rst). Each run below was
made in a shallow clone with no tags and no history, an empty build folder
and an empty HOME (``env -i`` with the tools' paths only), on the thread
counts that ``make`` sets, with the locked limits beside the clone so that
sign-off's lock check applies. ``signoff/pending`` is empty, so both grades
ran with the release bars.

Runs
----

============================================ ========= ============ ==============================================
Run                                          Commit    Time         Verdict
============================================ ========= ============ ==============================================
``make signoff SIGNOFF_ARGS=--record``       6996aca   71 min 25 s  30 checks passed in each grade; faults ERROR
                                                                    for lack of disk space (below); every project
                                                                    check passed
``signoff run ... --only faults``, each      6996aca   846 s, 817 s 25 of 25 planted faults caught in each grade
grade, in that run's clone
``make signoff SIGNOFF_ARGS=--record``       ce90500   92 min 51 s  base rebuilt with release 1.4's GDS hash;
                                                                    SIGNOFF PASS for both grades, 31 checks each
                                                                    with the lock and frozen checks;
                                                                    runs/signoff.csv written; every project check
                                                                    passed
``make signoff SIGNOFF_ARGS=--release``      67bca2b   102 min 8 s  base rebuilt with release 1.4's GDS hash;
                                                                    SIGNOFF PASS for both grades, 32 checks each
                                                                    with the lock, frozen and record checks;
                                                                    every project check passed
``make handoff handoff-checks``              67bca2b   21 min 25 s  every view of both grades built; the 12 SDC
                                                                    files equal the project's constraints in all
                                                                    84 port groups; the 8 models within 1.26 ps
                                                                    of the block; pin order equal; LEF and pin
                                                                    order equal to release 1.4's; 28 views equal
                                                                    handoff/MANIFEST
``.ci/run`` in a fresh clone, empty HOME     67bca2b   20 min 20 s  passed, while the release run was going on
============================================ ========= ============ ==============================================

Commit 67bca2b differs from ce90500 only in runs/signoff.csv, which the
record run wrote, and this record. The hand-off run was made in the clone of
the release run after it ended, so it built the views from that run's layout
and took its sign-off reports.

Verdict lines of the release run:

.. code-block:: text

   base: build/base/final.gds is release 1.4's block (d133b68ec3cc5630f4029b0585259fba5348acd9f6fed5e047cb1c704311ac16)
   signoff run signoff/heliotrope_sce.toml --release --out build/signoff/heliotrope_sce
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  frozen       12 of 12 items passed, 242 s
   PASS  bench        18 of 18 items passed, 262 s
   PASS  rtl          7 of 7 items passed, 349 s
   PASS  slack        72 of 72 items passed, 622 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  mutants      2 of 2 items passed, 872 s
   PASS  clocks       21 of 21 items passed, 1195 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       25 of 25 items passed, 585 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS heliotrope_sce: 32 passed; not applicable: antenna, levels

   signoff run signoff/heliotrope_sce_1300.toml --release --out build/signoff/heliotrope_sce_1300
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  frozen       12 of 12 items passed, 249 s
   PASS  rtl          7 of 7 items passed, 350 s
   PASS  bench        18 of 18 items passed, 519 s
   PASS  slack        72 of 72 items passed, 595 s
   PASS  drc          3 of 3 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 853 s
   PASS  clocks       21 of 21 items passed, 1098 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       25 of 25 items passed, 523 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS heliotrope_sce_1300: 32 passed; not applicable: antenna, levels

The lines left out are the other checks of each run, all PASS or N/A as the
verdict lines give. The project's own checks that ``make signoff`` runs
after the two grades passed: the scan shift simulation (16 chains, longest
773, 0 mismatches), the four-state simulation, the clock-root bench at both
periods over seeds 1 to 40, the clock report with the four port-register
means within 1.9 ps of release 1.3's, the floorplan, scan and SLVT targets,
the pin order and the two-step equivalence of the changed block with
``rtl/`` (EQUIVALENT).

The frozen check, against release 1.4's DEF, passed every item with 0
changes: ports, placement, base layers, clock tree (the four spare
registers' clock pins allowed by ``except``), pins, pin order, outline and
the layers V7, M8, V8 and M9, with 0 cells added, removed, resized or moved
and 96 nets rerouted. Goals held FULL setup at +91.7 ps at 1.2 GHz (at least
+40 ps) and +45.4 ps at 1.3 GHz (at least +10 ps), and hold at +7.2 ps (at
least +6 ps).

Figures against release 1.4
---------------------------

============================== ================== ================== ==================
Figure                         Release 1.5        Release 1.4        Change
============================== ================== ================== ==================
FULL setup, 1.3 GHz, SS        +45.4 ps           +45.4 ps
FULL setup, 1.2 GHz, SS        +91.7 ps           +94.3 ps           -2.6 ps
LOW setup, SS                  +309.7 ps          +311.4 ps          -1.7 ps
SHIFT setup, 1.3 / 1.2 GHz     +584.2 / +648.3 ps +584.2 / +648.3 ps
hold at FF, every mode         +7.2 ps            +7.2 ps
hold at SS (SHIFT)             +25.6 ps           +26.2 ps           -0.6 ps
cell area                      6,941.9 um2        6,941.9 um2
power, 1.3 GHz (estimate)      181.904 mW         181.891 mW         +0.013 mW
power, 1.2 GHz (estimate)      168.216 mW         168.204 mW         +0.012 mW
IR drop, 1.3 / 1.2 GHz         2.28% / 2.11%      2.28% / 2.11%
synthesis cells                30,386             30,362             +24
timed endpoints                115,290            115,278            +12
wire length                    738,879 um         737,802 um         +1,077 um
FULL mean at port registers,   280.5 / 181.3 ps   280.4 / 181.3 ps   +0.1 / 0.0 ps
SS / FF
LOW mean at port registers,    280.9 / 181.9 ps   280.8 / 181.9 ps   +0.1 / 0.0 ps
SS / FF
skew, SS / FF                  57.9 / 35.6 ps     57.9 / 35.6 ps
insertion, SS (FULL)           327.2 ps           327.2 ps
planted faults                 25 of 25           19 of 19           +6
message model states           1,554,137          128,212
============================== ================== ================== ==================

The worst FULL path at 1.2 GHz is now ``rret_tag[0]`` into
``u_reorder.port_take``, through the compare of the tag with the first
beat's, which the change added on the input buffer's output; at 1.3 GHz the
worst path is release 1.4's. The release 1.4 figures are those of its
release run at commit 2de78a6 and its run record, and the hold figure at SS
is the one that its README gives.

First record run
----------------

Release 1.5 is the metal-only change of release 1.4's block
(runs/eco_metal_04.rst). Its record run, ``make signoff
SIGNOFF_ARGS=--record``, was made at commit 6996aca in a shallow clone with no
tags and no history, an empty build folder and an empty HOME, with the locked
limits beside the clone. It took 71 min 25 s and did not pass:

.. code-block:: text

   base: build/base/final.gds is release 1.4's block (d133b68ec3cc5630f4029b0585259fba5348acd9f6fed5e047cb1c704311ac16)
   ERROR faults       0 of 16 items passed, 102 s
           error r1_no_old_read: the project could not be copied: [Errno 28] No space left on device: ...
   SIGNOFF FAIL heliotrope_sce (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record
   ERROR faults       0 of 25 items passed, 65 s
   SIGNOFF FAIL heliotrope_sce_1300 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The faults check copies the project, build folder included, once for each
planted fault. With release 1.5 the build folder also holds the base block,
11 GB in all, and the disk, shared with older release clones, filled. Every
other check passed in both grades, frozen, equiv and rtl among them, and so
did every project check that ``make signoff`` runs after the grades: the scan
shift simulation (0 mismatches), the four-state simulation, the clock-root
bench at both periods over seeds 1 to 40 (worst switch 8.786 clk_b cycles at
1.3 GHz, narrowest pulse 384.616 ps), the clock report with the four
port-register means within 1.9 ps of release 1.3's, the floorplan, scan and
SLVT targets, the pin order and the two-step equivalence of the changed block
with ``rtl/``. The run's figures, not committed as the record:

====================================== =============== ===============
Figure                                 1.3 GHz grade   1.2 GHz grade
====================================== =============== ===============
setup, FULL at SS                      +45.4 ps        +91.7 ps
setup, LOW at SS                       +309.7 ps       +309.7 ps
setup, SHIFT at SS                     +584.2 ps       +648.3 ps
hold at FF, every mode                 +7.2 ps         +7.2 ps
cell area                              6,941.9 um2     6,941.9 um2
power                                  181.9 mW        168.2 mW
static IR drop                         2.28%           2.11%
port skew                              22.3 ps         22.3 ps
cells added, moved                     0, 0            0, 0
nets rerouted (frozen check)           96              96
====================================== =============== ===============

Space was then freed, and the faults check was run again in the record run's
clone at the same commit (``--only faults``, its own folder). In the 1.2 GHz
grade it caught every planted fault:

.. code-block:: text

   PASS  faults       25 of 25 items passed, 846 s

and in the 1.3 GHz grade too:

.. code-block:: text

   PASS  faults       25 of 25 items passed, 817 s

Every check of both grades has thus passed at commit 6996aca, the faults
checks in a second run. CI from a fresh clone of commit 6996aca with an
empty HOME passed in 19 min 49 s, alongside the record run.

Second record run
-----------------

With the older release clones removed (110 GB free), ``make signoff
SIGNOFF_ARGS=--record`` was run again in the same way at commit ce90500,
which differs from 6996aca in the README, this record and the pictures. It
took 92 min 51 s (5,571 s), rebuilt the base block with release 1.4's GDS
SHA-256 and passed in both grades, the faults check catching 25 of 25
planted faults in each (572 s for the 1.2 GHz grade):

.. code-block:: text

   base: build/base/final.gds is release 1.4's block (d133b68ec3cc5630f4029b0585259fba5348acd9f6fed5e047cb1c704311ac16)
   PASS  faults       25 of 25 items passed, 572 s
   SIGNOFF PASS heliotrope_sce: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS heliotrope_sce_1300: 31 passed; not applicable: antenna, levels, record

Every project check after the grades passed: the scan shift simulation
(16 chains, longest 773, 0 mismatches), the four-state simulation, the
clock-root bench at both periods over seeds 1 to 40, the clock report, the
floorplan, scan and SLVT targets, the pin order and the two-step
equivalence of the changed block with ``rtl/`` (EQUIVALENT). Its
``runs/signoff.csv`` is committed as the record; against release 1.4's it
moved in setup at 1.2 GHz (+91.7 ps, was +94.3 ps), power (168.2 and
181.9 mW, 0.01 mW more), synthesis cells (30,386, was 30,362), timed
endpoints (115,290, was 115,278) and wire length (738,879 um, was
737,802 um).
