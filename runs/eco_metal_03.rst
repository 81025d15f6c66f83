Metal-only ECO on release 1.3's block: two trial changes
========================================================

The metal-only stage (``flow/eco_metal.tcl``) was run on the routed and
filled block of release 1.3, built by ``make signoff`` in a shallow clone of
commit 987d998 (GDS SHA-256 f75a4c20..., the release's), in a scratch copy of
its build folder. Both changes are trials that the design does not carry,
and neither result was kept. The stage ran with 8 threads and times the
touched nets against the 1.3 GHz grade's FULL constraints, whose release
margin is +10 ps. Until this run the stage compared them with release 1.2's
+40 ps, the margin at 1.2 GHz, which on release 1.3's block would have
refused any change that costs a path between +10 and +40 ps at 1.3 GHz. Its
target now follows the grade that the flow times; +10 ps at 1.3 GHz leaves at
least +44 ps at 1.2 GHz on every path class.

========================================== ================================================= =====================================
Change                                     Netlist edit                                      Spares
========================================== ================================================= =====================================
``eco_protocol_sticky_hold.txt``           the D input of ``protocol_sticky`` becomes its    ``spare_reorder_5_nand2_2`` (6.9 um),
                                           old next value AND the QN of ``hold``, through    ``spare_reorder_5_inv_3`` (7.8 um)
                                           a NAND2 and an inverter (the example of
                                           run ``eco_metal_01``)
``eco_protocol_sticky_hold_buffered.txt``  the same, with the QN of ``hold`` buffered by a   the two above and
                                           spare beside its register                         ``spare_reorder_0_buf_0`` (11.3 um)
========================================== ================================================= =====================================

Both change files are in tests/cases/.

The first change stopped before routing, as it must. The NAND2 lies about
75 um from ``hold``, whose QN net drives only a buffer toward the
``rret_ready`` output. That path's FULL setup fell on placement estimates from
+109.9 ps to -6.3 ps:

.. code-block:: text

   timing before routing: _11569_ FULL setup 109.9 ps before the edits, -6.3 ps after
   Error: eco_metal.tcl, 299 eco_metal: the edits take FULL setup below the target on _11569_

The second change puts a spare buffer 11.3 um from ``hold`` on that net, so
the port path carries one short load, and passed:

.. code-block:: text

   timing before routing: _11569_ FULL setup 109.9 ps before the edits, 83.3 ps after
   nets routed again: 7 (_11569_ _32351_ eco_hold_buffered eco_protocol_sticky_gated
     eco_protocol_sticky_gated_n spare_reorder_0_low_34 spare_reorder_5_low_55), of which 1 keep
     their wires and gain a branch (_11569_)
   eco_metal: 3 spares used, 0 pins moved, 7 nets routed again, violations 0 before and 0 after,
     antennas 0 before and 0 after, 0 touched nets with a pin unreached, 0 cells changed of 860349
   compare_gds_layers: layers changed: M2 V1 V2 M3 V3 M4 V4 M5

The stage itself took under a minute, the GDS about one minute, the
extraction 40 s, the timing of six scenes under two minutes and the mask
comparison five minutes. Timing came from ``flow/final_timing.tcl`` on each
database, the paths through the touched nets from ``find_timing_paths`` in
FULL after the same extraction (1.3 GHz constraints):

======================================== ============ ============
Figure                                   final.odb    changed
======================================== ============ ============
Setup WNS FULL, SS                       +36.6 ps     +36.6 ps
Setup WNS LOW, SS                        +304.7 ps    +304.7 ps
Setup WNS SHIFT, SS                      +524.3 ps    +524.3 ps
Hold WNS, SS                             +22.8 ps     +22.8 ps
Hold WNS, FF                             +7.2 ps      +7.2 ps
Setup from ``hold`` to ``rret_ready``    +134.5 ps    +114.8 ps
Hold through the QN net of ``hold``, FF  +53.2 ps     +60.7 ps
Setup at ``protocol_sticky``/D           +348.0 ps    +290.3 ps
Hold at ``protocol_sticky``/D, FF        +44.1 ps     +65.4 ps
Router violations                        0            0
======================================== ============ ============

Of the masks, M2, V1, V2, M3, V3, M4, V4 and M5 changed. The base layers, M1
and every layer from V5 up are those of the release. V1 changed because the
spares' inputs leave their tie nets and their new nets reach them on M2.

``signoff run --only frozen`` with a scratch configuration of the 1.3 GHz
grade, whose ``[frozen]`` table starts at the release's ``final.def`` and
keeps ports, placement, base layers, clock tree, pins, pin order and outline,
judged the changed DEF (``-D block=eco_metal``). With M1 among the kept
layers it failed, since it counts the five new VIA12 cuts at the spares' and
the register's pins as M1 changes, while the GDS comparison finds the M1 mask
unchanged (each new via's M1 enclosure lies inside a cell pin):

.. code-block:: text

   FAIL  frozen       15 of 16 items passed, 123 s
           fail layer/M1: 5 changes: _32351_ (VIA12 new at 166.941 32.481), eco_hold_buffered
           (VIA12 new at 95.229 22.365), ...

A change that connects a spare's input therefore keeps layers from V5 up in
its table, not M1, as the table of release 1.2 did for a change that used no
spare. With those layers it passed, with 0 cells added, removed, resized and
moved and 7 nets rerouted, the counts that the stage gave:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 149 s

Not run: the antenna rounds after routing, since no change raised the
antenna count; a router stop at a pin without access; the whole sign-off of
a changed layout, whose rtl and equiv checks need an RTL with the change.
