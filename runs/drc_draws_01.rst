Other draws of the sign-off DRC windows
=======================================

Sign-off's DRC check runs the kit's deck on a draw of 133 of the die's 663
windows of 10 um, and each release run uses the same draw. Four other draws
were judged on release 1.3's layout (GDS SHA-256 f75a4c20..., built at
commit 987d998), each with ``signoff run signoff/heliotrope_sce_1300.toml
--only drc --seed N`` in a folder of its own:

====== ======= ============================= ============
Seed   Verdict Markers in the stock rules    Time
====== ======= ============================= ============
2      PASS    77,162                        412 s
3      PASS    70,875                        398 s
4      PASS    75,767                        393 s
5      PASS    75,009                        362 s
====== ======= ============================= ============

.. code-block:: text

   PASS  drc          3 of 3 items passed, 412 s
           note: the deck ran on 133 of the die's 663 windows; --seed draws others
           note: 77162 markers lie in 16 rules that stock blocks break too, and are not judged

Each draw found no marker in a rule that stock blocks keep, and its GDS
held to the database. The marker counts in the stock rules differ from draw
to draw, so the draws took different windows. The command does not list the
windows that it draws, so how many of the 663 the release's draw and these
four covered together is not known. They made 665 window checks in all,
some of which may fall on the same windows.

Release 1.5's layout
--------------------

The same four draws were judged on release 1.5's changed block (GDS SHA-256
faf68d24..., the one that ``handoff/MANIFEST`` names, built by ``make
release-layout``), with the same command and seeds, four runs side by side
while the release run of release 1.5 was going on, which is why each took
longer:

====== ======= ============================= ============
Seed   Verdict Markers in the stock rules    Time
====== ======= ============================= ============
2      PASS    77,242                        1,256 s
3      PASS    71,222                        1,251 s
4      PASS    76,204                        1,255 s
5      PASS    75,239                        1,227 s
====== ======= ============================= ============

Each draw again found no marker in a rule that stock blocks keep. Release
1.4's layout was not judged by other draws.
