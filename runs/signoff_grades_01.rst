Sign-off of both grades by make
===============================

``make signoff`` runs the sign-off command once for each grade, each into its
own folder under ``build/signoff``, and fails if either fails. While
``signoff/pending`` holds rows of ``heliotrope_sce_1300``, that grade runs
without ``--release``, because a release run allows nothing open. The rule is
the target ``signoff-grades``, which ``make signoff`` calls after the layout.

The rule was tried in a scratch copy of the working tree of commit 67bc7c8
with this rule added, with the sign-off reduced to its cheapest checks by
``SIGNOFF_ARGS``. Each case changed one file of the copy.

========================================== ========================= ============================= ==========
Case                                       heliotrope_sce            heliotrope_sce_1300           make
========================================== ========================= ============================= ==========
as committed, ``--only lock``              SIGNOFF PARTIAL, 1 passed SIGNOFF PARTIAL, 1 passed     exit 0
1.3 GHz limits with the 1.2 GHz period,    SIGNOFF FAIL, lock        SIGNOFF FAIL, lock            exit 2
``--only lock``
1.2 GHz limits with the 1.3 GHz period,    SIGNOFF FAIL, lock        SIGNOFF FAIL, lock            exit 2
``--only lock``
a missing RTL file in the 1.3 GHz design   SIGNOFF PARTIAL, 2 passed SIGNOFF FAIL, design          exit 2
description, ``--only lock,design``
a pending row of the 1.3 GHz grade,        SIGNOFF ERROR (a release  runs without ``--release``,   exit 2
``--release --only lock``                  runs every check)         SIGNOFF PARTIAL, 1 passed
========================================== ========================= ============================= ==========

The lock check compares every locked file, so a changed limits file of
either grade fails both. The fourth case is the one that the rule exists
for: the 1.2 GHz grade passes what it runs, the 1.3 GHz grade fails, and
``make`` fails. In the last case the 1.2 GHz grade kept ``--release``, which
the command refuses together with ``--only``, and the 1.3 GHz grade dropped
it and said so:

.. code-block:: text

   signoff run signoff/heliotrope_sce.toml --release --only lock --out build/signoff/heliotrope_sce
   SIGNOFF ERROR: a release runs every check: drop --only
   signoff: heliotrope_sce_1300 has rows in signoff/pending, so it runs without --release:  --only lock
   signoff run signoff/heliotrope_sce_1300.toml  --only lock  --out build/signoff/heliotrope_sce_1300
   SIGNOFF PARTIAL heliotrope_sce_1300 (not signed off): 1 passed; not run: design, bench, ...
   make: *** [Makefile:79: signoff-grades] Error 1

The whole sign-off with both grades and no case changed is the release run
of release 1.3 (runs/release_1_3.rst).
