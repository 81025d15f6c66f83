Release 1.2: whole sign-off and hand-off from a clean checkout
==============================================================

Release 1.2 sets ``STATUS.PROTOCOL`` for a return of the other generation to
a live slot, by a metal-only change of release 1.1's routed block
(runs/eco_metal_02.rst). It was built and checked in a shallow clone with no
tags and no history, an empty build folder and an empty HOME (``env -i``
with the tools' paths only), on the thread counts that ``make`` sets.

Runs
----

============================================ ========= ============ ==============================================
Run                                          Commit    Time         Verdict
============================================ ========= ============ ==============================================
``make signoff SIGNOFF_ARGS=--record``,      c7c370c   42 min 47 s  release 1.1's block rebuilt in build/base and
first                                                               found equal to its SHA-256, the change made,
                                                                    the 14 kept views built; SIGNOFF FAIL, 29
                                                                    passed, the faults check stopped with no
                                                                    space left on the device
``make signoff SIGNOFF_ARGS=--record``,      c7c370c   21 min 48 s  the layout up to date; SIGNOFF PASS, 30
again                                                               checks; runs/signoff.csv written; every
                                                                    project check passed
``make signoff SIGNOFF_ARGS=--release``      8cbcd89   21 min 26 s  SIGNOFF PASS, 31 checks with the record;
                                                                    every project check passed
``make handoff handoff-checks``              8cbcd89   8 min 50 s   every view built; the six SDC files equal the
                                                                    project's constraints in every port group;
                                                                    the four models within 1.31 ps of the changed
                                                                    block; pin order equal; 18 views equal
                                                                    handoff/MANIFEST
``.ci/run`` in a fresh clone                 c1f695d   6 min 43 s   passed
============================================ ========= ============ ==============================================

The first record run filled the disk: the faults check copies the project
once for each of its 15 faults, and old build folders of earlier releases
held about 60 GB. Those folders were removed and the run was repeated in the
same clone, which found the layout up to date. Commit 8cbcd89 differs from
c7c370c only in runs/signoff.csv, the README, the run records and the
documents, so the release run rebuilt nothing. The GDS of the record run has
the SHA-256 of handoff/MANIFEST, which was written from the project's own
build, so the layout repeats from the sources. The lock check is not
applicable in a checkout without the locked limits beside it; the project's
own checkout compares them (``signoff lock`` passed there, and CI's sign-off
run includes it).

The first record run's start block check:

.. code-block:: text

   base: build/base/final.gds is release 1.1's block (09c6fe892fd003c96a4148c93ad067b3abf466d1b3b1a72eb942a7da5bab7f4e)

Verdict lines of the release run:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 5 s
   PASS  bench        17 of 17 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  mutants      2 of 2 items passed, 201 s
   PASS  frozen       19 of 19 items passed, 247 s
   PASS  gatesim      22 of 22 items passed, 267 s
   PASS  rtl          7 of 7 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 377 s
   PASS  slack        72 of 72 items passed, 522 s
   PASS  drc          3 of 3 items passed, 639 s
   PASS  ir           2 of 2 items passed, 901 s
   PASS  routing      6 of 6 items passed, 944 s
   PASS  clocks       21 of 21 items passed, 1061 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       15 of 15 items passed, 152 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS heliotrope_sce: 31 passed; not applicable: lock, antenna, levels

The project's own checks after it: 16 chains of the changed
netlist shifted with 0 mismatches, no unknown control output in the
four-state simulation, the floorplan targets of the start block, the scan
and SLVT targets (7.6% of 38,307 cells) passed, the pin order equals the
committed files, the committed change file equals the one derived from
``rtl/``, and the clock-root bench gave a worst switch of 8.834 clk_b cycles
and a narrowest pulse of 416.667 ps over 8 seeds. The clock report (skew
51.2 ps at SS and 32.3 ps at FF, insertion 313.6 and 314.9 ps, port group
15.4 and 11.2 ps) and the proof of the changed netlist against ``rtl/``
(EQUIVALENT) ran in the first record run and were up to date after it.

The LEF, the six SDC files and the pin order that the run rebuilt equal the
committed files of release 1.1 (sign-off's rebuilt check and
``handoff-check-pins``). The four timing models differ from release 1.1's by
at most 0.15 ps in one constraint and pass their comparison with the changed
block. The GDS, the netlist, the SPEF and handoff/MANIFEST are new.

Figures
-------

Every figure of timing, area, power and the clock tree is release 1.1's,
because the change touches none of the cells or paths that set them.

============================== ====================== ====================== ======================
Figure                         Release 1.2            Release 1.1            Limit
============================== ====================== ====================== ======================
Setup, FULL at SS              +43.5 ps               +43.5 ps               at least +40 ps
Setup, LOW at SS               +259.4 ps              +259.4 ps              at least +200 ps
Setup, SHIFT at SS             +639.0 ps              +639.0 ps              no violation
Hold at FF, every mode         +7.2 ps                +7.2 ps                at least +6 ps
Hold at SS, every mode         +21.2 ps               +21.2 ps               no violation
Cells added, removed, resized, 0, 0, 0, 0             n/a                    0 added, 0 moved
moved
Nets routed again              2                      n/a                    none
Masks changed                  M2, V2, M3, V3, M4     n/a                    the fewest
Cell area                      6,875.8 um2            6,875.8 um2            at most 7,000 um2
Placed cells                   38,307                 38,307                 about 50,000
Wire length                    725,331 um             725,324 um             none
Synthesized cells              30,030                 29,989                 size check
Power                          167.3 mW (estimate)    167.3 mW (estimate)    none
Static IR drop                 2.10%                  2.10%                  3% per rail
Bench runs                     11 of 11               10 of 10               every run
Planted faults                 15 of 15               12 of 12               each caught
============================== ====================== ====================== ======================
