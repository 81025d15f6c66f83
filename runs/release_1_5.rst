Release 1.5: record runs
========================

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
