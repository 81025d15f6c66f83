Release 1.4: both speed grades from a clean checkout
====================================================

Release 1.4 signs off a new layout of the RTL whose reorder buffer classes a
map unit at its first beat, in both speed grades, on release 1.3's outline,
pins and pin order (runs/rtl_freeze.rst, runs/neighbours_01.rst). Each run
below was made in a shallow clone with no tags and no history, an empty
build folder and an empty HOME (``env -i`` with the tools' paths only), on the
thread counts that ``make`` sets, with the locked limits beside the clone so
that sign-off's lock check applies. ``signoff/pending`` is empty, so both
grades ran with the release bars.

Runs
----

============================================ ========= ============ ==============================================
Run                                          Commit    Time         Verdict
============================================ ========= ============ ==============================================
``make signoff SIGNOFF_ARGS=--record``       5c4cf98   stopped      SIGNOFF FAIL for the 1.2 GHz grade on the
                                                                    faults check (below); the run of the 1.3 GHz
                                                                    grade was stopped
``make signoff SIGNOFF_ARGS=--record``       6a48c09   73 min 44 s  the layout built from synthesis, the 24 kept
                                                                    views built; SIGNOFF PASS for both grades, 30
                                                                    checks each with the lock check;
                                                                    runs/signoff.csv written; every project check
                                                                    passed
``make signoff SIGNOFF_ARGS=--release``      2de78a6   77 min 22 s  the layout built from synthesis, equal to the
                                                                    record run's; SIGNOFF PASS for both grades, 31
                                                                    checks each with the lock check and the
                                                                    record; every project check passed
``make handoff handoff-checks``              2de78a6   23 min 39 s  every view of both grades built; the 12 SDC
                                                                    files equal the project's constraints in all
                                                                    84 port groups; the 8 models within 1.26 ps
                                                                    of the block; pin order equal; 28 views equal
                                                                    handoff/MANIFEST
``.ci/run`` in a fresh clone, empty HOME     2de78a6   13 min 1 s   passed, while the release run was going on
============================================ ========= ============ ==============================================

Commit 2de78a6 differs from 6a48c09 only in runs/signoff.csv, the README and
the verification description. The layout of both record runs has the GDS
SHA-256 d133b68e..., equal to that of the project's own build of commit
206f2cf, and every kept view equalled the one built (the rebuilt check of
both grades). The hand-off run was made in the clone of the record run, moved
to commit 2de78a6, whose build folder held the record run's layout and
sign-off reports, so it built the views from that layout and took those
reports. The release run was made at the same time in a clone of its own,
and its layout has the same GDS SHA-256.

The first record run, at commit 5c4cf98, failed. Every check of the 1.2 GHz
grade passed but faults, where the planted fault ``release_13_last_beat`` did
not elaborate:

.. code-block:: text

   FAIL  faults       18 of 19 items passed, 336 s
   SIGNOFF FAIL heliotrope_sce (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The patch put back release 1.3's port stage but left the release-bound
assertion as commit 92f7953 had corrected it, and that assertion reads
``unit_open`` and ``port_take``, which release 1.3 does not have. The patch
now gives release 1.3's file exactly (commit 6a48c09), and sign-off's faults
check of the 1.2 GHz grade then caught all 19 faults in the project checkout
(``--only faults``, 598 s) before the record run was made again. The run of
the 1.3 GHz grade was stopped, since it would have failed on the same patch.

Verdict lines of the release run:

.. code-block:: text

   signoff run signoff/heliotrope_sce.toml --release --out build/signoff/heliotrope_sce
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 6 s
   PASS  bench        18 of 18 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  lvs          7 of 7 items passed, 369 s
   PASS  slack        72 of 72 items passed, 760 s
   PASS  drc          3 of 3 items passed, 789 s
   PASS  mutants      2 of 2 items passed, 794 s
   PASS  ir           2 of 2 items passed, 924 s
   PASS  clocks       21 of 21 items passed, 1340 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       19 of 19 items passed, 336 s
   PASS  record       19 of 19 items passed, 0 s

   signoff run signoff/heliotrope_sce_1300.toml --release --out build/signoff/heliotrope_sce_1300
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 452 s
   PASS  slack        72 of 72 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 650 s
   PASS  drc          3 of 3 items passed, 652 s
   PASS  ir           2 of 2 items passed, 932 s
   PASS  clocks       21 of 21 items passed, 1121 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       19 of 19 items passed, 321 s
   PASS  record       19 of 19 items passed, 0 s

The lines left out are the other checks of each run, all PASS or N/A as the
verdict lines give. The project's own checks that ``make signoff`` runs after
the two grades passed: the scan shift simulation (805 cycles, 0 mismatches),
the four-state simulation, the clock-root bench at both periods over seeds 1
to 40, the clock report with all four port-register means within 5.0 ps of
release 1.3's, the floorplan, scan and SLVT targets and the pin order.

Outcome of the review cases
---------------------------

The bench's foreign run (``+test=foreign +seed=12``) holds the cases of
design review M1, M2, N1 and N2. On release 1.3's reorder buffer (planted
fault ``release_13_last_beat``) they fail, and on release 1.4's they pass.

====== ============================================== ===========================================
Case   Release 1.3's reorder buffer                   Release 1.4
====== ============================================== ===========================================
M1     8 of the 10 cases of a live slot with core     all pass
       resets inside the unit fail; the two with the
       reset after the last beat pass
M2     the reads accepted 1, 64 and 129 edges after   all pass
       the first beat fail (the unit is written and
       completes the read); the read at 130 passes
N1     fails: the new read {0,3} is issued while R0   passes
       is still out, and R0's return is written as
       its data
N2     fails: the foreign data are written as the     passes
       read's (130 errors)
====== ============================================== ===========================================

On release 1.3's reorder buffer the foreign run fails 39 of its 56 cases that
are not on the head slot (sign-off's faults check, commit 14b3b24 with the
testbench in the working tree). The head-slot cases were added later and
pass on release 1.4.

Figures against release 1.3
---------------------------

============================== ================== ================== ==================
Figure                         Release 1.4        Release 1.3        Change
============================== ================== ================== ==================
FULL setup, 1.3 GHz, SS        +45.4 ps           +36.7 ps           +8.7 ps
FULL setup, 1.2 GHz, SS        +94.3 ps           +90.0 ps           +4.3 ps
LOW setup, SS                  +311.4 ps          +304.6 ps          +6.8 ps
SHIFT setup, 1.3 / 1.2 GHz     +584.2 / +648.3 ps +524.4 / +588.5 ps
hold at FF, every mode         +7.2 ps            +6.8 ps (SHIFT)
cell area                      6,941.9 um2        6,860.8 um2        +81.1 um2
hold cells                     1,583, 123.4 um2   1,162, 92.9 um2    +421, +30.5 um2
power, 1.3 GHz (estimate)      181.9 mW           181.1 mW           +0.8 mW
power, 1.2 GHz (estimate)      168.2 mW           167.5 mW           +0.7 mW
IR drop, 1.3 / 1.2 GHz         2.28% / 2.11%      2.28% / 2.10%
placed cells                   38,853             38,252             +601
SLVT share                     9.7%               10.0%
FULL mean at port registers,   280.4 / 181.3 ps   281.3 / 180.6 ps   -0.9 / +0.7 ps
SS / FF
LOW mean at port registers,    280.8 / 181.9 ps   282.8 / 181.6 ps   -2.0 / +0.3 ps
SS / FF
skew, SS                       57.9 ps            53.4 ps            +4.5 ps
insertion, SS (FULL)           327.2 ps           321.3 ps           +5.9 ps
============================== ================== ================== ==================

Of the 81.1 um2 of cell area, the hold cells add 30.5 um2, most of them on
port registers at the tree step (881 cells), where the port group's spread
about its mean is 22.1 ps against 17.0 ps in release 1.3. The RTL change adds
19.5 um2 at synthesis (the same synthesis of release 1.3's RTL on this
machine gives 30,959.4 um2 with the macros, release 1.4's 30,978.8 um2). The
remaining 31.1 um2 are sizing and threshold voltage from timing repair, and
the root trim buffer, and were not split further. The hold cell figures come
from ``make hold-buffers`` on the project's own build of commit 206f2cf,
which has the same GDS.

Not run
-------

The four other draws of sign-off's DRC windows (runs/drc_draws_01.rst) were
not repeated on this layout, and the metal-only stage was not run on it.

