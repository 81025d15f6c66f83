Metal-only ECO on release 1.4's block: framing of map units
===========================================================

Release 1.5 changes the framing of a map unit on the read-return port (the
Heliotrope-SCE interface, Read return) in the metal layers of release 1.4's
routed and filled block. The base block is built by ``make release-layout``
from ``rtl/`` with ``eco/framing.patch`` reversed, in ``build/base``, and its
GDS has release 1.4's SHA-256 (d133b68e..., ``eco/release_1_4.sha256``). The
stage ``flow/eco_metal.tcl`` then applies ``eco/framing.change`` to it with 8
threads. The figures below are from that build at the working tree of this
record; the change file, the DEF and the timing are those of the trial runs
that chose the form, since the stage repeats exactly.

Derivation
----------

``scripts/eco_patch.py`` (the derivation of ``make eco-change``) was tried
first on the registers ``port_slot[0]``, ``unit_open``, ``beat_index[0]`` and
``protocol_error``, and stopped on the first:

.. code-block:: text

   eco_patch: no single pin move gives u_reorder.port_slot[0] its changed function; spare cells are needed

The change file is therefore written by hand from the netlist of release
1.4, and the equivalence checks prove it. It keeps release 1.4's gates where
a pin move gives the new function: the gate of ``unit_open`` becomes
``unit_continues``, the beat count's clear takes the end of the unit and the
power-on reset in place of the core reset, and the return end's NOR2 takes
the end of the unit in place of ``rret_last``. Spare cells add the rest.

Forms timed
-----------

Three forms were timed on release 1.4's block before routing, on placement
estimates, FULL setup at SS against +10 ps at 1.3 GHz and hold at FF against
+6 ps:

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Form
     - Worst touched net
     - Outcome
   * - tag compare after the port's hold cells, a NAND2 and OAI22 XNOR per
       bit; beat 129 from the count's QN pins by a NOR2
     - ``eco_tag2_differs`` -306.0 ps, ``eco_port_end_n`` -2.0 ps setup
     - setup missed
   * - compare from the input buffers with an AOI22 XNOR per bit and the
       inverted tag; beat 129 as above
     - ``eco_port_end_n`` +7.7 ps setup, the rest above +46 ps
     - end path: the QN of ``beat_index[0]`` takes 157 ps with 11 fF of load;
       beat 129 then from a register of its own, all setup above +46 ps
   * - as above, with bit 4 of the tag reaching the last gate of the compare
       directly
     - ``eco_port_other_next`` hold +4.9 ps at FF
     - a delay cell on bit 4's own branch: +47.9 ps

The end of a unit feeds the same-edge term of the port lookup and the
completion flags, the tightest of the touched paths. Beat 129 is bits 7 and
0 of the count, since the count never passes 129, and it is kept inverted in
a register of its own (``beat_final_n``), loaded from the count's next value,
so the end is an inverter and a NOR2 from two lightly loaded registers. The
tag of each beat is compared at the port, ahead of the hold cells, with the
first beat's tag: bits 2:0 from ``port_slot``, which now holds the first
beat's slot, and bits 4:3 from two new registers. The compare's result is
registered with the beat (``port_other``).

The stage's first hold figures on port paths were 35 to 40 ps below those of
a session with one corner: its constraints were read before the parasitics,
so the port budgets took a reference pin chosen without wires, and in LOW at
FF the input delay counted from 112 ps where the registers' clock arrives at
191 ps (``net10654``: -19.2 ps in LOW against +37.5 ps in FULL, on the routed
parasitics). The stage now reads each mode's constraints again once the
parasitics are in place, as the global route stage does.

The change
----------

======================================= ========================================================
Item                                    Figure
======================================= ========================================================
spares used                             38 of the reorder clusters 2, 3 and 4: 4 SDFHx1, 6
                                        AO22, 6 AOI22, 1 OAI22, 6 NAND2, 3 NOR2, 11 INV, 1 BUF,
                                        6.5 to 20.9 um from their anchors
input pins moved                        18 (5 onto existing nets, 13 onto new spare outputs)
nets routed again                       89, by the stage's count (96 by the frozen check's)
router violations                       0 before, 0 after
antennas                                0 before, 0 after; no antenna round ran
router retry                            not run, the first route ended
cells changed, added or moved           0 of 858,104
======================================= ========================================================

The four spare registers are clocked from the leaf nets of their neighbours,
``clknet_leaf_143__14358_`` (the port registers ``port_slot``) and
``clknet_leaf_129__14358_`` (``beat_index``), and join no scan chain.

Timing before routing, on placement estimates with the constraints read after
them: the lowest FULL setup of a touched net was +50.1 ps (``net7697``, the
input buffer of ``rret_tag[0]``, +56.2 ps before), and the lowest hold at FF
+12.3 ps (``_32366_``).

After routing, extraction and timing (``final_timing.rpt``):

================= ============== ==============
Scene             release 1.4    release 1.5
================= ============== ==============
FULL SS setup     +45.1 ps       +45.1 ps
LOW SS setup      +310.6 ps      +310.6 ps
SHIFT SS setup    +584.2 ps      +584.2 ps
hold FF, each     +7.2 ps        +7.2 ps
hold SS, FULL     +36.9 ps       +36.9 ps
================= ============== ==============

The clock report passes on the changed block: skew 57.9 ps, insertion
327.2 ps, port group 22.1 ps at SS, and the port-register means are FULL
280.5/181.3 ps and LOW 280.9/181.9 ps at SS/FF, within 1.9 ps of release
1.3's references (release 1.4: 280.4/181.3 and 280.8/181.9 ps).

Masks
-----

The GDS comparison (``masks.rpt``, every layer flattened) finds the 858,104
placed cells equal and these layers changed, all others equal:

========= =========== ============ =====================================================
Mask      XOR shapes  XOR um2      Reason
========= =========== ============ =====================================================
M2, V1    353, 312    2.94, 0.10   new pin connections of spares and moved inputs
V2, M3    450, 325    0.15, 4.49   local routes of the 89 nets
V3, M4    250, 185    0.11, 11.55  local routes, and the spares' connections to the port
                                   registers' nets
V4, M5    144, 99     0.08, 6.20   routes between clusters 2 to 4, and the clock branches
V5, M6    60, 38      0.05, 6.74   the spare registers' clock branches, routed on M5 and
                                   M6, and longer signal routes
V6, M7    19, 9       0.02, 3.13   five rerouted nets climb to M7: the input buffers'
                                   outputs of ``rret_tag[3:0]`` (``net7697`` to
                                   ``net7700``) and ``eco_unit_continues_n``
========= =========== ============ =====================================================

The M1 mask is unchanged, but the frozen check counts every new VIA12 as a
change of M1, as runs/eco_metal_03.rst found.

Frozen check
------------

One ``signoff run --only frozen`` with every wiring layer listed (M1 to M9)
judged the changed DEF against release 1.4's:

.. code-block:: text

   FAIL  frozen       10 of 24 items passed, 148 s
           fail clock_tree: 4 changes: spare_reorder_2_flop_0 (was on spare_reorder_2_tie_44.L, is on
             clkbuf_leaf_143__14358_.Y), spare_reorder_2_flop_1 (...), spare_reorder_3_flop_0 (...),
             spare_reorder_3_flop_1 (was on spare_reorder_3_tie_49.L, is on clkbuf_leaf_129__14358_.Y)
           fail layer/M1: 83 changes: _07653_ (VIA12 new at 126.225 22.059), ...
           ... M1 to M7 and V1 to V6 fail; V7, M8, V8 and M9 pass

ports, placement, base layers, pins, pin order and outline passed with 0
changes, and the figures were 0 cells added, removed, resized and moved, and
96 nets rerouted. Each grade's ``[frozen]`` table keeps V7, M8, V8 and M9,
and lists the four spare registers under ``except``, with the failure's own
reason: their clock pins moved from the cluster's tie net to a leaf net.

Equivalence
-----------

Sign-off's equiv check (against the synthesis of ``rtl/``) and rtl check
(against ``rtl/``) passed on the changed block, 6 and 7 items, with the usual
note that 16 of 38,388 compare points of the realigner's guard rest on random
cycles. The project's equivalence checker, run as the flow runs it for a
synthesized or placed netlist (the changed netlist against ``rtl/``, with the
synthesis stages as hints), gave no answer in every form tried:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

It did so with the hints of the changed RTL's synthesis and of release 1.4's,
without hints, with the four spare registers renamed to the RTL's registers,
with the power-on reset named, and in mode settled. The same set-up proves
release 1.4's netlist against release 1.4's RTL in about five minutes and
finds release 1.4's netlist different from ``rtl/``, so it is the change on a
netlist of another synthesis that it cannot follow. The proof is therefore
made in two steps, both by the checker: the synthesis of ``rtl/`` against
``rtl/`` with its own stages, and the changed block against that synthesis,
netlist against netlist. Both give

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
   free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

in 18 s together (``make eco-equiv``). The second step with release 1.4's
netlist in place of the changed one fails, as it must:

.. code-block:: text

   diagnosis: 102 points rest on registers without partner and were not compared in full
   Verdict: NOT-EQUIVALENT (exit 1)

Checks of the build
-------------------

The hash check was seen to fail once, on a copy of the base GDS with one
byte changed, and stopped the stage before it ran:

.. code-block:: text

   base: .../badbase/final.gds has SHA-256 aea706d4..., release 1.4 has d133b68e...

The stage's hold check was seen to fail once, on the trial change
``tests/cases/eco_rret_tag_register_unbuffered.txt``, which puts a spare
register on ``rret_tag[3]`` ahead of its hold cell:

.. code-block:: text

   timing before routing: net7700 FULL setup 127.9 ps before the edits, 337.5 ps after, hold at FF 23.3 ps
     before, -46.6 ps after
   Error: eco_metal.tcl, 345 eco_metal: the edits take hold at FF below the target on net7700

The router retry and the antenna rounds were run once in a scratch copy of
the stage that injected a stop on ``net7700`` and one antenna. Both acted as
written. Neither was needed on the real change.

Not run here: the whole sign-off of the changed block, which the release
record gives.
