Power grid: M6 straps not joined to the M8 and M9 mesh
=======================================================

Run
---

Power grid step (``make flow-pdn``) on the first floorplan. The realigner was
not yet written, so a placeholder from a scratch folder stood in for it in
synthesis. The run decided the grid only, so the cell count does not matter
here.

What failed
-----------

The grid had rails on M1 and M2, straps on M5 and M6 and a mesh on M8 and M9,
joined by ``add_pdn_connect`` from M6 straight to M8. The grid generator placed
no via between M6 and M8, so the whole core was cut off from the M9 pins:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (511.2180, 126.0990) on M6 for nets: VDD, VSS
   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 9899 cell and 20 block pins.
   [INFO PDN-0251] Building again: parts of the grid are cut off.
   [ERROR PDN-0179] Unable to repair all channels.

The same happened with and without a cut pitch on the M6 to M8 connection, so
the stacked via was not the cause. The generator joins adjacent layers of a
grid only where both carry straps.

Fix
---

Narrow M7 straps (0.544 um wide, 21.6 um pitch, under the M9 straps) join M6 to
the mesh. The connections are M6 to M7 with a cut pitch of 0.078 um, M7 to M8,
and M8 to M9 with a cut pitch of 0.114 um, the kit's cut spacing above M6. The
M8 and M9 straps got a spacing of 1.0 um, which the generator asks for on
straps of the core's length (PDN-9521). M7 stays a signal layer, and the straps
take about 5% of its tracks.

================================ ===================== ===========================
Figure                           Before                After
================================ ===================== ===========================
pdngen                           PDN-0179, no database completed
check_power_grid VDD, VSS        9,899 cells and 20    all shapes connected
                                 macros cut off        (PSM-0040)
================================ ===================== ===========================

Open
----

Via spacing above M6 is judged only by the sign-off DRC, which has not run.
About 220 M4 to M5 vias at the edge of one macro are skipped (PDN-0110) where
a strap only grazes the macro's supply pins; every macro still reaches the grid
through its other straps, which ``check_power_grid`` confirms.
