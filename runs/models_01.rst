Timing models against the block: a full adder on a port path
=============================================================

The first layout of release 1.7's RTL (intake with the reject queue) passed
the flow's timing and sign-off's slack, clocks and sdc checks in both grades,
but ``make handoff-checks`` failed. Each of the eight timing models read the
setup of ``prog_ready`` optimistic against the block:

.. code-block:: text

   check_models: without_derates heliotrope_sce_full SS: 1 port checks beyond 2.0 ps, largest excess 14.85 ps
   check_models: optimistic prog_ready setup: flat 72.26, model 87.11
   check_models: FAIL, build/handoff/heliotrope_sce_full_SS.lib is optimistic at 1 port checks

Cause
-----

The worst path from ``prog_ready`` in the flat block runs through the credit
counter of the program port (``reserved`` in the packer's output stage), which
synthesis had built from the kit's full adders, and ends behind a hold cell
that the new layout put on that counter's input:

.. code-block:: text

   2.03   77.02   80.46  825.39 v _52184_/SN (FAx1_ASAP7_75t_L)
   1.52   74.29   50.20  875.59 ^ _52189_/CON (FAx1_ASAP7_75t_L)
   0.56   44.58   20.38  895.97 v _52189_/SN (FAx1_ASAP7_75t_L)
   0.58   21.00   52.37  980.29 v hold13005/Y (HB2xp67_ASAP7_75t_R)
                          72.26   slack (MET)

The full adder's sum output is timed from its own carry output, an arc from
one output pin to another. The timer of the flat block follows it, and the
model writer drops it. With that arc disabled in the flat session
(``set_disable_timing -from CON -to SN`` on the full adder), the worst
``prog_ready`` setup slack became 86.35 ps, the model's figure within 0.8 ps.
Release 1.6 had the same counter, but its worst ``prog_ready`` path did not
cross that arc (flat 111.93 ps, model 112.46 ps).

Fix
---

Synthesis leaves out the full adder (tools/synth.tcl), so no path in the block
has an arc between two outputs of one cell. Adders are built from other
cells.

=============================================== ==================== ====================
Figure                                          first layout         full adder left out
=============================================== ==================== ====================
synthesized cells                               31,176               31,368
synthesis estimate of the worst slack           -88.4 ps             -37.4 ps
FULL setup at SS, 1.3 GHz (flow)                +25.0 ps             +30.4 ps
LOW setup at SS (flow)                          +291.8 ps            +281.4 ps
hold at FF (flow)                               +7.1 ps              +7.2 ps
FULL setup at SS, 1.3 and 1.2 GHz (sign-off)    +30.0, +64.2 ps      +28.1, +62.4 ps
hold at FF (sign-off)                           +7.2 ps              +7.2 ps
largest model excess over the block             14.85 ps (FAIL)      1.44 ps (PASS)
=============================================== ==================== ====================

Sign-off figures come from ``--only slack,electrical,clocks,sdc`` runs of each
grade on each layout, which passed. The hand-off checks of the second layout
ran in the project checkout and passed: 12 SDC files, 8 models within 1.44 ps
of the block, pin order equal, 28 views equal to the manifest.
