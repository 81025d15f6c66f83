Metal-only ECO on spare cells: two trial changes
================================================

The metal-only ECO stage (``flow/eco_metal.tcl``) was tried on the routed
and filled layout of commit a13e442, the first with the 480 spare cells, in
a scratch build folder. Neither change is part of the design, and neither
was committed. Each ran with 4 threads from ``final.odb``.

============ ================================================================== ===========================
Change       Netlist edit                                                       Spares
============ ================================================================== ===========================
gated bit    the D input of ``protocol_sticky`` becomes its old next value AND  ``spare_reorder_5_nand2_2``
             the QN of ``hold``, through a NAND2 and an inverter                (7.3 um),
                                                                                ``spare_reorder_5_inv_3``
                                                                                (8.2 um)
stage        the QN of ``protocol_sticky`` feeds a spare register on the same   ``spare_reorder_5_flop_1``
             clock leaf, whose output reaches one load of that QN through an    (6.8 um),
             inverter                                                           ``spare_reorder_5_inv_3``
============ ================================================================== ===========================

The first change is the example change file
``tests/cases/eco_protocol_sticky_hold.txt``. The stage's summary lines:

.. code-block:: text

   eco_metal: 2 spares used, 5 nets routed again, violations 0 before and 0 after, antennas 0 before
     and 0 after, 0 touched nets unrouted, 0 cells changed of 845820
   eco_metal: 2 spares used, 6 nets routed again, violations 0 before and 0 after, antennas 0 before
     and 0 after, 0 touched nets unrouted, 0 cells changed of 845820

The nets routed again were the two new nets, the old D net, the QN net of
``hold`` and one tie net for the first change, and for the second the two new
nets, the QN net of ``protocol_sticky``, two tie nets and the clock leaf
``clknet_leaf_89__14350_``. The router needed no second pass for antennas or
for a pin without access. The stage took 10 and 11 s, the timing about 45 s
and the GDS 76 s.

Timing came from ``flow/final_timing.tcl`` on each database, and the paths
through the changed register from ``report_checks`` in the same scenes.

====================================== ============ ============ ==============
Figure                                 final.odb    gated bit    stage
====================================== ============ ============ ==============
Setup WNS FULL, SS                     +43.3 ps     +43.3 ps     +43.3 ps
Setup WNS LOW, SS                      +259.7 ps    +259.7 ps    +259.7 ps
Setup WNS SHIFT, SS                    +584.4 ps    +584.4 ps    +584.4 ps
Hold WNS, SS                           +38.4 ps     +38.4 ps     +38.4 ps
Hold WNS, FF                           +12.3 ps     +12.3 ps     +12.3 ps
Setup at ``protocol_sticky``/D, FULL   +297.8 ps    +242.9 ps    +298.4 ps
Hold at ``protocol_sticky``/D, FF      +38.1 ps     +51.5 ps     +37.1 ps
Setup from ``hold``, FULL              +194.6 ps    +121.0 ps    n/a
Setup at the new register, FULL        n/a          n/a          +663.1 ps
Hold at the new register, FF           n/a          n/a          +33.6 ps
Skew and insertion, FULL               41.1, 324.0  not run      41.1, 324.0
Router violations                      0            0            0
Wire length                            715,169 um   715,235 um   715,191 um
Vias                                   526,047      526,061      526,070
====================================== ============ ============ ==============

The longer QN net of ``hold`` (42 um to the spare) costs its worst path, to
the ``rret_ready`` port, 74 ps, which leaves 121 ps.

``signoff run --only frozen`` with a scratch configuration whose ``[frozen]``
table starts at the unchanged ``final.def`` and keeps ``placement`` and
``base_layers`` passed on both DEFs (156 and 151 s):

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 156 s

Its figures were 0 cells added, removed, resized and moved, with 5 and 6
nets rerouted, the same counts that the stage gave.

The stage's own checks were seen to fail on bad inputs. A copy of the stage
that moved the ``hold`` register by one site after routing stopped with
``a cell was moved, changed, added or removed`` and counted 53 router
violations. A copy that removed the wire of a new net stopped with 1 violation
and 1 unrouted net. Change files with an unknown statement, a pin that the
spare lacks, a spare output without a load and an input connected twice each
stopped the stage before routing. A copy whose first route raised an error
naming a net routed that net again and passed.

Not run: the antenna rounds after routing, since no change raised the antenna
count; a real router stop at a pin without access; the whole sign-off of a
changed layout, whose rtl and equiv checks need the patched RTL, which these
trial changes don't have.
