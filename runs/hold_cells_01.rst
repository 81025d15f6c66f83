Hold cells at their causes
==========================

Release 1.0 holds 5,706 hold buffers, 476.5 um\ :sup:`2`, among 42,068
standard cells of 7,212.8 um\ :sup:`2` (taps and fill left out). The figure of
6,539 in runs/hold_causes_01.rst is that record's trial build, whose ECO
still repaired to 12 ps; the released layout's ECO repairs to 6 ps. This
record finds why each class of hold buffer was there, removes the buffers that
no structural cause needs, and gives the counts of release 1.1 by class and
by step.

Method
------

``make hold-buffers`` runs ``scripts/hold_buffers.tcl`` on the tree step's
database, on the global-route step's and on the final block, each against the
names of the step before, so that every hold cell counts once, for the step
that added it. Each cell is followed forward to the pins that it serves and
takes the class of the worst hold path through them, as in
runs/hold_causes_01.rst. The tree and global-route steps are timed on
placement estimates, the final block on its extraction. A cell is a hold cell
if the repair named it; the script now counts the kit's hold cells (HB1 to
HB4) with the buffers.

Release 1.0 is the layout of tag ``v1.0`` rebuilt from its commit in the
project's build folder. Its GDS has the SHA-256 that release 1.0's
handoff/MANIFEST lists, so it is the released layout. Release 1.1 is the
build of commit a9cfb3b (trial ``t5`` below), whose flow the release run
rebuilds.

Results
-------

Hold cells by class and by step, release 1.0 then release 1.1:

============== ============= ============= ============= ================ =================
Class          Tree          Global route  ECO           All steps        Area (um2)
============== ============= ============= ============= ================ =================
scan_in ports  13 / 6        15 / 6        1 / 1         29 / 13          2.38 / 1.09
scan hops      39 / 17       76 / 26       46 / 0        161 / 43         12.11 / 2.61
macro inputs   2,554 / 467   268 / 135     155 / 19      2,977 / 621      243.27 / 40.71
port registers 1,468 / 790   602 / 237     7 / 1         2,077 / 1,028    182.73 / 82.54
crossings      26 / 4        29 / 1        13 / 2        68 / 7           5.40 / 0.48
other          55 / 31       333 / 31      7 / 0         395 / 62         30.58 / 3.68
total          4,155 / 1,315 1,323 / 436   229 / 23      5,706 / 1,774    476.45 / 131.10
area (um2)     352.7 / 102.3 107.0 / 27.4  16.7 / 1.4    476.5 / 131.1
============== ============= ============= ============= ================ =================

========================================= ===================== =====================
Figure (flow's extraction, routed)        Release 1.0           Release 1.1
========================================= ===================== =====================
hold cells, all steps                     5,706 (476.5 um2)     1,774 (131.1 um2)
hold cell masters                         BUFx2 3,105, BUFx4    HB1 685, HB2 258,
                                          2,600, other 1        HB3 621, HB4 73,
                                                                BUFx2 118, BUFx4 19
standard cells, taps and fill left out    42,068, 7,212.8 um2   38,168, 6,869.7 um2
setup at SS, FULL                         +47.9 ps              +43.8 ps
setup at SS, LOW                          +266.4 ps             +260.2 ps
hold at FF, every mode                    +12.1 ps              +7.2 ps
skew with the macros, FULL at SS          39.3 ps               51.2 ps
insertion, FULL at SS                     313.8 ps              313.6 ps
port registers about their mean, SS       14.9 ps               15.4 ps
========================================= ===================== =====================

Sign-off's figures of the release run are in runs/release_1_1.rst.

Changes
-------

Hold cells chosen by the delay lacking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. The flow bars the kit's weakest sizes from every step (``*xp*``), and
the pattern also bars the hold cells HB1xp67 to HB4xp67. The hold repair
then built every delay from chains of BUFx2 and BUFx4, about 12 ps each at FF,
and a macro input that lacked 40 ps took three or four of them.

Fix. ``repair_hold`` in ``flow/setup.tcl`` frees the RVT hold cells for the
hold repair alone and bars them again after it. At FF they give 12, 23, 35 and
47 ps for 0.058 to 0.102 um\ :sup:`2`, against 12 ps for 0.073 um\ :sup:`2` of
a BUFx2. The repair chooses among them by the delay that an end lacks.

Before and after, on release 1.0's tree-step database with its 4,155 hold
buffers taken out and the repair run again at the same 10 ps margin: 2,177
cells (820 HB1, 476 HB2, 670 HB3, 188 HB4, 49 buffers), with the same worst
hold slack at FF (+10.3 ps) and FULL setup unchanged (-5.0 ps at that stage).

Not checked: the LVT and SLVT hold cells, which give less delay for the
area, were left barred.

Repair only the ends under the margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. The layout tool's hold repair also pads ends that meet the margin
narrowly, up to a share of the area, and says so (RSZ-9495 in
tools/README.rst). In release 1.0's routed ECO the repair found no end under
its 6 ps, padded 385 ends that met it, and added all of its 229 buffers that
way. The margin setting was not the cause.

Fix. The layout hooks give the repair the option that keeps it to the ends
under the margin (tools/README.rst). The flow's scripts call ``repair_hold``
and stay in OpenROAD's commands.

Before and after, on the same database as above: 2,177 cells with padding,
1,841 without. In the release layout the ECO added 23 cells, for 18 ends
under its margin.

Margins from the measured estimate error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

runs/hold_margins_01.rst measured how far the tree step's placement
estimate and the global-route step's estimate read hold above the routed
block near the margin, and derived 8 ps for the tree step (6 ps and the 95th
percentile, 2.0 ps) and 10 ps for the global-route step (6 ps and the 99th
percentile, 3.8 ps). The flow takes both. The ECO now aims 1 ps past the
6 ps that the block keeps at FF, so that rounding in either timer leaves no
end on it; its session reads hold within 0.2 ps of sign-off
(runs/correlation_01.rst). In the release layout the tree step added 1,315
cells at 8 ps, against 1,360 at 10 ps in trial ``t1``, and the ECO found 18
ends under 7 ps.

Setup kept in the hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. A hold cell on a port net also delays the logic that the net feeds.
In trial ``t4`` the repair put an HB3 on ``rret_tag[2]`` for the port
register behind it, which added 112 ps at SS to the path through five gates
to ``u_reorder.port_outstanding``. FULL setup fell to +30.6 ps, from +53.7 ps
in trial ``t1``.

Fix. ``repair_hold`` passes a setup margin of 50 ps, so that a hold cell
leaves every setup path it lengthens at least that much. On trial ``t4``'s
tree-step database with its hold cells taken out, the repair at 8 ps gave
setup +26.7 ps at SS with no setup margin and +34.5 ps with 50 ps, which is
the setup before the repair, for 1,271 and 1,277 cells. In the release layout
the tree step ends at +40.2 ps and the global-route step at +37.4 ps, where
trial ``t1`` had +14.7 and +17.2 ps.

Macro clocks ahead of their write registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

runs/macro_clock_01.rst. Macro inputs under the tree step's margin fell from
1,404 to 527, and their cells from 2,977 to 621 over the three steps.

Port registers
~~~~~~~~~~~~~~

Port registers took 1,028 of release 1.1's cells, most at the tree step, on
input ports. What one input bit needs, for ``rret_data[62]`` into
``u_reorder.port_data[62]`` on the tree step's database at FF without hold
cells:

======================================= ============ ============
Term                                    FULL         SHIFT
======================================= ============ ============
reference pin, early arrival            169.8 ps     307.9 ps
capture register, late arrival          195.3 ps     350.6 ps
clock uncertainty                       8.0 ps       8.0 ps
register hold time                      7.5 to 8.2 ps 7.5 to 8.2 ps
port, input buffer and wire             about 9 ps   about 9 ps
lacking at the 8 ps margin              about 40 ps  about 57 ps
======================================= ============ ============

The register is clocked at the mean of all registers to within 3 ps
(180.9 ps against 183.2 ps at FF in FULL, 327.5 against 329.9 ps in SHIFT,
for the 256 ``port_data`` registers). Most of the difference between the
reference pin and the capture register, 18 of 25 ps in FULL and 33 of 43 ps in
SHIFT, is the 5% early and late derate on a clock path of about 180 ps in
FULL and 330 ps in SHIFT, where ``scan_clk`` crosses the strip from the west
end to the root before the tree. No reconvergence credit applies between a
port and a register. The binding scene is SHIFT at FF. One
HB4 gives 47 ps at FF, so a bit needs one cell in FULL and two in SHIFT,
which is what the repair gave (790 and 237 cells for about 450 input bits).

The registers' own arrival is not the cause, so the tree was left as it is.
Trial ``t2`` moved the 104 input port registers of the five leaf nets
clocked later than the mean one level up the tree. The tree step's hold
cells fell by 27, from 1,360 to 1,333, and FULL setup fell from +53.7 ps to
+10.7 ps, because the logic behind the same ports lost the time that the
registers gained. The change was taken back.

Output ports
~~~~~~~~~~~~

The flow's sessions of the routed block read output setup and hold up to
47 ps below sign-off; runs/output_port_setup_01.rst traced it to how the
output delay's reference pin is timed and corrected the flow. The ECO now
reads output ports as sign-off does.

Trials
------

All from the placement of release 1.0's flow (the placement stages gave the
same database in every trial), in build folders of their own:

===== ======================================================== ========= ======== ======== ===========
Trial Change                                                   Hold      FULL     Hold FF  Std cells
                                                               cells     setup             (um2)
===== ======================================================== ========= ======== ======== ===========
t1    hold cells, no padding, macro rule (one pass), ECO 6 ps  1,702     +53.7 ps +6.3 ps  6,858.8
t2    t1, input port registers moved up, ECO 7 ps              not kept  +10.7 ps +7.3 ps  n/a
t4    macro rule in passes, tree margin 8 ps                   not kept  +30.6 ps +7.2 ps  n/a
t5    t4, 50 ps setup margin in the hold repair, output ports  1,774     +43.8 ps +7.2 ps  6,869.7
===== ======================================================== ========= ======== ======== ===========

Trial ``t3`` (the rule in passes at the 10 ps margin) gave ``t1``'s timing
and is not listed apart. The figures are the flow's, from its extraction.

Not checked
-----------

- The class of a cell comes from the worst path through the pins that it
  serves, on placement estimates for the tree and global-route steps, whose
  own estimates differ (runs/hold_margins_01.rst).
- The global-route step's share of port-register cells (237) rests on its
  estimate, which reads port paths pessimistically near the margin; whether
  they are needed once routed was not checked.
- FULL setup in the release layout (+43.8 ps in the flow) is lower than in
  trial ``t1`` (+53.7 ps) on a path without hold cells
  (``mupd_ready`` to ``u_packer.u_update.count[2]``), whose data path came
  out 12 ps slower. The cause was not traced beyond the placement of its
  cells by the repairs.
- Equivalence, DRC and LVS of the trials were not run; the release run
  checks the release layout.
