RTL freeze
==========

The RTL is frozen at commit 729b469, the last commit that changed rtl/. The
first whole sign-off run on the routed layout of that RTL found no fault in
the RTL: the testbench, gate-level simulation, coverage, mutants,
equivalence, the comparison of the final netlist with the RTL, crossings and
structure all pass (run ``signoff_full_01``). Later RTL changes need a
reason from a report, a review or a failing test.

Outline
-------

Synthesis of the frozen RTL gives 29,989 cells (sign-off figure
``synth_cells``). The floorplan sizes the core for 53% starting utilization of
cells, taps and macros, at the aspect ratio of 4:1:

===================== ===========================================
Figure                Value
===================== ===========================================
die                   501.390 x 125.280 um, 62,814 um2
core                  497.070 x 120.960 um, 60,126 um2
starting utilization  52.9% at the floorplan (floorplan check)
macros                26,306 um2 in one row along the north edge
===================== ===========================================

These are the figures that the die-area goal of the specification's limits
can take.

Change after the freeze: release 1.2
------------------------------------

Commit b0af62c changes one statement of the frozen RTL, in the reorder
buffer. The interface had left open whether a return of the other generation
for a slot whose read is outstanding and not stale sets ``STATUS.PROTOCOL``,
and the RTL counted it in ``DROPPED`` alone. The finding and its fix are in
the Heliotrope-SCE design review, metal-only change of release 1.2. The
protocol flag now takes every dropped return whose slot is not stale:

.. code-block:: systemverilog

   protocol_error <= return_discarded & ~port_stale;      // release 1.2
   protocol_error <= return_discarded & ~port_outstanding; // releases 1.0 and 1.1

The change is kept in ``eco/protocol_other_generation.patch``, whose reverse
gives the RTL of release 1.1, from which the flow rebuilds release 1.1's
block as the start of the metal-only change. The outline and the floorplan
are those of the freeze. Synthesis of the changed RTL gives the cell count
that sign-off reports as ``synth_cells`` for release 1.2.

Changes after the freeze: release 1.3
-------------------------------------

Release 1.3 is a full layout for the 1.3 GHz grade on the outline and pins of
the freeze. Each RTL change cites the path of ``speed_1300_01`` that needs it
and changes no function, latency or port behaviour.

============================== ============================================ =======================================
unit                           change                                       path
============================== ============================================ =======================================
packer, map update queue       ``count`` and ``released`` formed one up      ``mupd_ready`` to
                               and one down ahead of the handshake, which    ``u_packer.u_update.count[2]``,
                               only selects between them                     +9.2 ps, two full adders after the port
============================== ============================================ =======================================

Change after the freeze: release 1.4
------------------------------------

Release 1.4 changes the function of the reorder buffer's port stage, for
design review findings M1, M2, N1 and N2, and nothing else. Release 1.3 looked
up each beat's slot as the beat arrived and took a map unit's outcome from the
lookup at its last beat, with a read transferred in the same cycle counted as
outstanding. A core reset or a read accepted inside a foreign map unit could
therefore change its outcome, and a stale slot took a unit of either
generation. The Heliotrope-SCE interface (Read return) gives the new rules.

============================ =====================================================
Register                     Function
============================ =====================================================
``unit_open``                a map unit's first beat has been accepted and its last
                             not yet; kept across core resets
``port_take``                the unit in the port stage is written into its slot;
                             taken at the first beat, cleared by a core reset
``port_frees``               the unit frees its slot at its last beat (its own or
                             its stale return); taken at the first beat
``read_generation[7:0]``     each slot's read generation, loaded at the read's
                             transfer, cleared only by the power-on reset
============================ =====================================================

The first beat is classed from the outstanding and stale flags and the read
generation as registered, so a read transferred at that edge does not count.
The one same-edge term left takes out a slot whose own return ends in the port
register at that edge. The return end now frees and completes a slot from the
class registers alone, where release 1.3 formed it from the per-beat lookup
of ``port_outstanding``, ``port_stale`` and the generation compare, which was
one of the tightest FULL paths of release 1.1 (design review E1).

Synthesis of the changed RTL gives 30,362 cells by sign-off's count
(``synth_cells``), against 30,231 for release 1.3. The synthesis report gives
19.5 um2 more area than the same synthesis of release 1.3's RTL (commit
794a145) on this machine, 30,978.8 um2 against 30,959.4 um2 with the macros.
On the routed block the worst FULL path at 1.3 GHz has +45.4 ps at SS in
sign-off, where release 1.3 had +36.7 ps. The new class register
``u_reorder.port_take`` ends the thirteenth of the flow's twenty worst FULL
paths, at +58.1 ps, 13 ps above the worst (``final_timing.rpt`` of commit
206f2cf's layout).
