Metal-only change of release 1.2
================================

Release 1.2 sets ``STATUS.PROTOCOL`` for a dropped return unless its slot is
stale. The change was made on release 1.1's routed and filled block, rebuilt
from the checkout in ``build/base`` and checked against release 1.1's GDS
hash, by ``make flow-eco-metal`` at commit 3415b01 with 8 threads.

Start block
-----------

``make base-layout`` built the start block from ``rtl/`` with
``eco/protocol_other_generation.patch`` reversed, at 4 and 8 threads, in
7 min 17 s. Its GDS had release 1.1's SHA-256, which the build checks before
the change:

.. code-block:: text

   base: build/base/final.gds is release 1.1's block (09c6fe892fd003c96a4148c93ad067b3abf466d1b3b1a72eb942a7da5bab7f4e)

The check was seen to fail once on a changed start block. With one byte
appended to ``build/base/final.gds`` it stopped the build:

.. code-block:: text

   base: build/base/final.gds has SHA-256 1f65752dd79aabcf70954c648f0a2e8af1240ad1a9055e5225482001cddcc57a, release 1.1 has 09c6fe892fd003c96a4148c93ad067b3abf466d1b3b1a72eb942a7da5bab7f4e
   make: *** [flow/flow.mk:247: build/base/release_1_1.checked] Error 1

No start block was built at other thread counts.

Change file
-----------

``make eco-change`` synthesized ``rtl/`` and compared the input cone of
``u_reorder.protocol_error`` with the one in release 1.1's netlist, over the
seven registers that both read. Synthesis had built release 1.1's flag as an
AND2 of the QN of ``port_outstanding`` with the term ``return_discarded``, so
one move of that input onto the QN of ``port_stale`` gives the new function,
and no other single move does:

.. code-block:: text

   # u_reorder.protocol_error: released cone of 11 gates, changed cone of 9 gates, over 7 signals
   # u_reorder.protocol_error: _50591_/A from _11558_ to _11557_ (QN of u_reorder.port_stale), 6.6 um from the nearest pin of that net
   move _50591_/A to _11557_

The generator was seen to fail on the longer form of design review E1,
``return_discarded & (~port_outstanding | (~port_stale & ~tag_current))``,
synthesized in a scratch folder:

.. code-block:: text

   eco_patch: no single pin move gives u_reorder.protocol_error its changed function; spare cells are needed

The stage
---------

The stage's report ``eco_metal.rpt``. No spare cell was used. The moved pin
adds 6.7 um of wire to the QN net of ``port_stale``, whose worst FULL path
keeps 185 ps on placement estimates, far from the 20 ps band above the
target, so the one candidate was taken:

.. code-block:: text

   line 5: move _50591_/A to _11557_
     _50591_/A on _11557_: 6.7 um of wire added, FULL setup 184.6 ps through it
     _50591_/A moved from _11558_ to _11557_
   timing before routing: _11558_ FULL setup 239.2 ps before the edits, 244.3 ps after
   timing before routing: _11557_ FULL setup 204.7 ps before the edits, 184.6 ps after
   nets routed again: 2 (_11557_ _11558_), of which 1 keep their wires and gain a branch (_11557_)
   eco_metal: 0 spares used, 1 pins moved, 2 nets routed again, violations 0 before and 0 after, antennas 0
     before and 0 after, 0 touched nets with a pin unreached, 0 cells changed of 859448

The checks of the move statement and of the pins reached were seen to fail
on bad inputs, in a scratch folder on the same start block. Change files
that move an output pin, move a pin onto a net that does not exist and move
it onto the net that it is on each stopped the stage before routing:

.. code-block:: text

   eco_metal: line 1, _50591_/Y is not a connected input
   eco_metal: line 1, no_such_net is no other signal net
   eco_metal: line 1, _11558_ is no other signal net

A copy of the stage that removed the wire of ``_11557_`` after the route
stopped with one touched net whose pins no wire reaches (the router's own
check counted one violation too), and wrote no database:

.. code-block:: text

   eco_metal: 0 spares used, 1 pins moved, 2 nets routed again, violations 0 before and 1 after, antennas 0
     before and 0 after, 1 touched nets with a pin unreached, 0 cells changed of 859448

The stage took about 10 s, the GDS 70 s, the extraction 40 s, the timing of
six scenes 2 min and the comparison of the two GDS by layer 4.5 min. The
router needed no second pass and no antenna round, so those paths of the
stage were again not exercised.

Masks
-----

``scripts/compare_gds_layers.py`` flattened every layer of both GDS and took
their difference (``masks.rpt``). Every placed cell is where it was, and
only five layers differ:

.. code-block:: text

   placed cells: 859448 and 859448, equal
   layer          gds  shapes before  shapes after  xor shapes  xor area um2  state
   M2           20/0          580693        580697           4        0.0872  changed
   V2           25/0          238398        238401           7        0.0023  changed
   M3           30/0          477897        477903           4        0.0404  changed
   V3           35/0          128188        128189           1        0.0004  changed
   M4           40/0          272815        272817           1        0.0665  changed
   layers changed: M2 V2 M3 V3 M4

============ =================================================================
Layer        Why it changed
============ =================================================================
M2, V2, M3   the net that lost the pin (``_11558_``) was routed again, and the
             branch to the moved pin reaches it down through M3 and M2
V3, M4       the net that gained the pin (``_11557_``) runs on M4 from the
             QN of ``port_stale``; its branch leaves that run 2.8 um further
             east and drops through V3
============ =================================================================

V1 and M1 did not change: the branch lands on the AND2's input with a via
where the old net had one. A first run of the stage, which routed both nets
again whole, changed V1 as well (six layers), because the net that gained
the pin took another M4 path and another access to a pin. Keeping the wires
of a net that only gains a pin took V1 off the list. The router was not kept
off M4, because its only control of layers is for the whole block, and with
the top layer set to M3 it found no access to 504 pins of the ports.

Timing
------

Timing from ``flow/final_timing.tcl`` on each block's extraction. The worst
slack of every mode and corner is unchanged. The paths through the touched
nets, from ``report_checks -through`` in a session on each block:

============================================== =============== ===============
Figure                                         Release 1.1     Release 1.2
============================================== =============== ===============
Setup WNS FULL, LOW, SHIFT at SS               +43.8, +260.2,  +43.8, +260.2,
                                               +639.0 ps       +639.0 ps
Hold WNS at FF, every mode                     +7.2 ps         +7.2 ps
Setup through ``_11557_`` (``port_stale``),    +204.7 ps       +186.2 ps
FULL at SS
Setup through ``_11558_``                      +235.9 ps       +241.1 ps
(``port_outstanding``), FULL at SS
Hold through ``_11557_``, FF                   +26.0 ps        +32.0 ps
Hold through ``_11558_``, FF                   +21.8 ps        +19.5 ps
Setup at ``protocol_error``, FULL at SS        +315.9 ps       +315.9 ps
Hold at ``protocol_error``, FF                 +39.7 ps        +41.4 ps
============================================== =============== ===============

Equivalence
-----------

``make eco-equiv`` proved the changed block's netlist equal to ``rtl/`` in
11 s, with the stitched scan outputs taken off both designs:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
   free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

The same job on release 1.1's netlist ended with no proof (exit 2), which
fails the target. Without the scan outputs taken off, the changed block's
job ended NOT-EQUIVALENT on ``scan_out[11]``.

Sign-off
--------

``signoff run --only frozen,equiv,rtl,structure,slack,clocks`` on the changed
block, with the ``[frozen]`` table against the start block's DEF:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  frozen       19 of 19 items passed, 189 s
   PASS  rtl          7 of 7 items passed, 229 s
   PASS  slack        72 of 72 items passed, 392 s

``make signoff`` at commit bedd9ec then rebuilt the kept hand-off views,
ran the whole sign-off and the project's own checks in 33 min. Every project
check passed, the scan shift simulation on the changed netlist among them,
and the run ended:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 277 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       15 of 15 items passed, 222 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS heliotrope_sce: 32 passed; not applicable: antenna, levels

The frozen check's figures: 0 cells added, 0 removed, 0 resized, 0 moved
and 2 nets routed again, with ports, placement, base layers, clock tree,
pins, pin order, outline and the layers M1, V1 and V4 to M9 unchanged. The
record check compared the run with release 1.1's figures, from which only
``synth_cells`` moved (30,030 for the synthesis of ``rtl/``, 29,989 for
release 1.1's). The whole sign-off of the release is in
runs/release_1_2.rst.
