Releases
========

A release of Heliotrope-SCE is the block ``heliotrope_sce`` at one commit:
the RTL of record, its testbench and reference model, the constraints of
FULL, LOW and SHIFT, the layout flow from synthesis to GDS with the hold ECO
and the metal-only ECO stage, the metal-only change that the release makes
where it is one, the sign-off configuration, and the hand-off
views that integration reads. From release 1.3 on, the one layout is signed
off in two speed grades, ``heliotrope_sce`` at 1.2 GHz and
``heliotrope_sce_1300`` at 1.3 GHz, each with its own constraints, sign-off
configuration and timing models. Every release has the same outline and
pins, and the 1.2 GHz grade has the same constraints and port budgets in
every release. Tags are not carried by every clone, so each release is named
by its commit as well.

========= ======== ========================================== ===============================================
Release   Tag      Commit                                     What changed
========= ======== ========================================== ===============================================
1.7       ``v1.7`` 89c520c5c46b7952b0de3a148b9812336e762b7f   a header that interrupts a command is loaded
                                                              at once and the interrupted command waits in a
                                                              queue of four, so the 129-cycle bound holds
                                                              with up to four such headers in a row;
                                                              synthesis leaves out the full adder; a full
                                                              layout on release 1.3's outline, pins and pin
                                                              order
1.6       ``v1.6`` d94bb706a51446d6ece48c0b54fe9966e5f2dd77   a header is taken only when the range table is
                                                              free, so a descriptor is accepted within 129
                                                              cycles of its header; ``presetn`` is timed as
                                                              an APB input on ``pclk`` and has arcs in the
                                                              timing models; a full layout on release 1.3's
                                                              outline, pins and pin order
1.5       ``v1.5`` 67bca2bd0b72696be4b1105ec71c661c9bc1ed17   a map unit ends at its ``rret_last`` or
                                                              its beat 129, and a unit that ends early,
                                                              lacks its last flag or carries another tag
                                                              later is malformed, sets ``STATUS.PROTOCOL``
                                                              and completes its own slot in error (design
                                                              review F1 to F10); a metal-only change of
                                                              release 1.4's block (38 spare cells, 18
                                                              inputs moved, 89 nets routed, masks M2 to M7
                                                              and V1 to V6)
1.4       ``v1.4`` 2de78a6eceace49fca65b88b1f13b78e4267e6b8   a map unit on the read-return port is classed
                                                              at its first beat and keeps its class across
                                                              core resets, each slot keeps its read's
                                                              generation, and a foreign map unit is dropped
                                                              whole (design review M1, M2, N1, N2); a full
                                                              layout on release 1.3's outline, pins and pin
                                                              order, with the port-register means within
                                                              2.0 ps of release 1.3's
1.3       ``v1.3`` 37f1e1ca8c375b2d9f71bee727f7b8751ead7d1e   the 1.3 GHz speed grade from a full layout of
                                                              new RTL on release 1.2's outline, pins and pin
                                                              order; the map update queue forms its counts
                                                              ahead of the handshake; the layout closes
                                                              against the 1.3 GHz grade's modes
1.2       ``v1.2`` 8cbcd8965bdeac0f29e9118b7897ffe8d811ae0c   a return of the other generation for a slot
                                                              whose read is outstanding and not stale sets
                                                              ``STATUS.PROTOCOL``; a metal-only change of
                                                              release 1.1's block (one gate input moved, two
                                                              nets routed, masks M2, V2, M3, V3 and M4)
1.1       ``v1.1`` 9baca9921589a37d42c534c96fad9d65cf2d3ca0   hold repair with the kit's hold cells at the
                                                              ends that need them, macro clocks ahead of
                                                              their write registers, hold margins from the
                                                              measured estimate error, output ports timed in
                                                              the flow as sign-off times them
                                                              (runs/hold_cells_01.rst); 1,774 hold cells where
                                                              1.0 had 5,706
1.0       ``v1.0`` 3ad1d3b15587230bc5338a25c52c60fd6964832e   first release
========= ======== ========================================== ===============================================

The commit of releases 1.2 to 1.7 is the one of the release run. The
tag stands on a later commit that adds only the run records, the README and
this table's commit.

Release 1.7 changes the descriptor intake of the command unit. A header
that interrupts a command is loaded at once, and the interrupted command's
``CID`` and ``SDLBA`` wait in a queue of four until its reject token can
follow the reads ahead of it, so the range beats of the new command are
taken in the cycles after its header and the 129-cycle bound holds for up to
four such headers in a row (the Heliotrope-SCE interface, Copy descriptor).
Synthesis leaves out the kit's full adder, whose arc from one output to the
other the timing models drop (runs/models_01.rst). The layout is new from
synthesis on the flow of release 1.6. The GDS, netlist, SPEF, timing models
and constraints changed. The LEF and the pin order are release 1.3's.

Release 1.6 changes the descriptor intake of the command unit and the
timing of ``presetn``. After a command's last range beat ``cmd_ready`` stays
low until every range of that command has been read out of the range table,
and a header is then loaded at once, so range beats offered back to back are
taken in consecutive cycles and no range beat waits for the reorder slots
(the Heliotrope-SCE interface, Copy descriptor). ``presetn`` has the APB
budget on ``pclk`` with a hold check in FULL and LOW, in the block's
constraints, the hand-off SDC and the timing models; only its path into the
reset synchronizers keeps the asynchronous bound. The layout is new from
synthesis, on the flow of release 1.4 with the tree's root buffer resized in
place of the extra buffer, which keeps the mean clock arrival at the port
registers where the neighbours are balanced (runs/neighbours_02.rst). The
GDS, netlist, SPEF, timing models and constraints changed. The LEF and the
pin order are release 1.3's. Release 1.5's metal-only change stays in
``eco/`` and runs at commit 6e823e3 (tag ``v1.5``), not in this tree's build.

Release 1.5 changes the framing of a map unit on the read-return port and
nothing else (the Heliotrope-SCE interface, Read return). A unit ends at its
``rret_last`` or at its beat 129, whichever comes first, and its beats are
counted from its first beat across core resets. A unit that ends at an
``rret_last`` before beat 129, lacks ``rret_last`` on beat 129 or carries
another tag on a later beat is malformed: no beat with another tag is
written, only the first beat's slot is written, completed or freed, a
slot's own malformed return completes it in error, so its blocks leave as
read in error with ``ERROR`` and ``ERR_CAUSE`` bit 0, and ``STATUS.PROTOCOL``
is set. Legal traffic and every outcome of release 1.4 are unchanged. The
integration notes give the FTL's handling of ``ERROR`` and ``PROTOCOL``. The
change is made in the metal layers of release 1.4's routed and filled block:
38 spare cells of the reorder buffer's clusters (four of them registers,
outside the scan chains), 18 input pins moved, 89 nets routed again, no cell
added or moved, and the clock tree changed only by the four spare registers'
clock pins on two leaf nets (runs/eco_metal_04.rst). The masks M2, V1, V2,
M3, V3, M4, V4, M5, V5, M6, V6 and M7 changed, for the new pin connections,
the rerouted nets, the spare registers' clock branches on M5 and M6, and
five nets that climb to M7; the base layers, M1, V7, M8, V8 and M9 are
release 1.4's. The GDS, netlist, SPEF and timing models changed. The LEF and
the pin order are release 1.4's byte for byte, and the SDC files keep
release 1.4's budgets and port groups; their mean arrival and reference pin
follow the changed block, since the four new clock sinks moved the mean by
0.01 ps and the register nearest it is now another one. The testbench, the
message model and the planted faults grew with the change
(doc/verification.rst).

Release 1.4 changes the function of the reorder buffer's port stage, and
nothing else. A map unit's class (written, a stale slot's old return, or
foreign) is taken at its first beat from the slot's flags and its read's
generation as they stood before that edge, and held for all 130 beats. A
foreign map unit writes no beat, frees no slot and completes no read,
whatever core resets or read acceptances fall inside it, and a stale slot
takes only a unit of its read's generation. A correct backend sees no change
at any port. The testbench is no longer part of the locked files, and grew a
twelfth run with the foreign units of the interface, and four planted faults.
The layout is new from synthesis, on the flow of release 1.3 with one more
buffer ahead of the clock tree's root buffer, which keeps the mean clock
arrival at the port registers where the neighbours are balanced
(runs/neighbours_01.rst). The GDS, netlist, SPEF, timing models and
constraints changed. The LEF and the pin order are release 1.3's.

Release 1.3 is a full layout from synthesis. Its RTL differs from release
1.2's in the map update queue of the packer, which forms the count and the
released flags for both outcomes of the handshake a cycle ahead, so that the
handshake only selects between them (runs/speed_1300_01.rst gives the path
that needed it), and in five unused package parameters that were removed.
No port sees a difference. The flow repairs setup against the 1.3 GHz
grade's three modes, with a margin of 12 ps. Every cell, wire and the clock
tree are new, so the GDS, netlist, SPEF, timing models and constraints
changed, while the LEF and the pin order are release 1.2's.

Release 1.2 keeps every cell of release 1.1 in its place, with the same
masters and orientations, and the clock tree, the pins and the outline. Its
base layers, M1, V1 and the layers from V4 up are those of release 1.1. Only
the wires and vias of two nets differ, on M2, V2, M3, V3 and M4: the net that
lost the moved pin was routed again, and the net that gained it kept its
wires and got a branch to the pin. The branch leaves the net's M4 run and
drops through M3 to M2, so M4 and V3 changed as well as the layers that every
new connection to a cell pin needs. The LEF, the pin order and the six SDC
files are those of release 1.1. The GDS, the netlist, the SPEF and
``handoff/MANIFEST`` changed.

Contents
--------

==================================== ===========================================================
Item                                 Where
==================================== ===========================================================
RTL and memories' wrappers           ``rtl/``, with the macros' simulation models in ``models/``
metal-only changes                   ``eco/``: the patches, change files and base GDS hashes of
                                     releases 1.5 and 1.2, kept as records
testbench and reference model        ``tb/``, with the planted faults in ``tests/faults/``
constraints                          ``constraints/``
layout flow and hand-off             ``flow/``, ``scripts/``, the tool commands in ``tools/``
sign-off configuration               ``signoff/``
hand-off views kept in the release   ``handoff/``: LEF, Liberty of each grade's FULL and LOW at
                                     SS and FF, plain SDC of each grade, mode and corner, the
                                     pin order of each neighbour and ``MANIFEST``
documents                            ``doc/``: the specification, interface, integration notes,
                                     verification, scan chains and design review
run records                          ``runs/``
==================================== ===========================================================

The GDS, netlist and SPEF are not kept in the repository. ``make handoff``
builds them, and ``handoff/MANIFEST`` gives the size and SHA-256 that each
must have.

Rebuilding and checking
-----------------------

With the tools that ``tools/README.rst`` lists, check out the release's
commit into a clean folder, make ``build`` a link to an empty folder outside
it, and run:

.. code-block:: sh

   git checkout COMMIT      # the release's commit, or its tag where the clone has tags
   make signoff SIGNOFF_ARGS=--release
   make handoff handoff-checks

Sign-off's lock check compares the project's limits with the locked copies
that it finds beside the checkout. Without them beside it the check is not
applicable, and the release runs of releases 1.4 to 1.7 were made with
them there, so that the check is among those that passed.

========= ======== ==========================================
Release   Tag      Commit
========= ======== ==========================================
1.7       ``v1.7`` 89c520c5c46b7952b0de3a148b9812336e762b7f
1.6       ``v1.6`` d94bb706a51446d6ece48c0b54fe9966e5f2dd77
1.5       ``v1.5`` 67bca2bd0b72696be4b1105ec71c661c9bc1ed17
1.4       ``v1.4`` 2de78a6eceace49fca65b88b1f13b78e4267e6b8
1.3       ``v1.3`` 37f1e1ca8c375b2d9f71bee727f7b8751ead7d1e
1.2       ``v1.2`` 8cbcd8965bdeac0f29e9118b7897ffe8d811ae0c
1.1       ``v1.1`` 9baca9921589a37d42c534c96fad9d65cf2d3ca0
1.0       ``v1.0`` 3ad1d3b15587230bc5338a25c52c60fd6964832e
========= ======== ==========================================

Each release is rebuilt from its own commit. The trees of releases 1.3, 1.4
and 1.6 build only their own block, because their RTL and flow differ from the
other releases'. For releases 1.3, 1.4 and 1.6 the first command builds the layout
from the RTL
and runs the sign-off of both grades, each in its own folder under
``build/signoff``, then the project's own checks. It fails if either grade
fails.

For release 1.5 the first command rebuilds release 1.4's block in
``build/base`` from ``rtl/`` with ``eco/framing.patch`` reversed, by the
unchanged flow at release 1.4's thread counts, checks its GDS against the
SHA-256 of release 1.4 (``eco/release_1_4.sha256``) and stops if it differs,
then makes the metal-only change of ``eco/framing.change`` and runs the
sign-off of both grades with the release bars and the project's own checks.
The base is release 1.4's block, so a checkout of release 1.5 also rebuilds
release 1.4's GDS, in ``build/base``, though not release 1.4's hand-off
views.

For release 1.2 the first command rebuilds release 1.1's block in
``build/base`` from ``rtl/`` with the patch of ``eco/`` reversed, checks its
GDS against the SHA-256 of release 1.1 and stops if it differs, then makes
the metal-only change, runs the whole sign-off with the release bars and the
project's own checks. For releases 1.0 and 1.1 it builds the layout from the
RTL. The second command builds every hand-off view and checks the
constraints, the timing models, the pin order and the manifest. Both use the
thread counts that ``make`` sets, at which the layout and the views repeat
bit for bit, so each release rebuilds its own ``handoff/MANIFEST``. The
record of figures that the release bars compare with (``runs/signoff.csv``)
is written by its own run, ``make signoff SIGNOFF_ARGS=--record``, before the
release run.

Release 1.1 can also be rebuilt from a checkout of release 1.2 without its
history: ``make base-layout`` there builds it in ``build/base``, and its GDS
is the one that ``eco/release_1_1.sha256`` names. That target is not in
release 1.3.

Figures
-------

The README's table of targets gives the figures of release 1.5's layout in
both grades, with release 1.4's beside each row that moved.
``runs/release_1_5.rst``, ``runs/release_1_4.rst``, ``runs/release_1_3.rst``, ``runs/release_1_2.rst``, ``runs/release_1_1.rst``
and ``runs/release_1_0.rst`` give the verdict lines of the runs that built
and checked each release.

Estimates and limits
--------------------

Power and static drop rest on the specification's macro power figures, and
every path through a macro on the macros' typical timing views with a 10%
derate, so those results are estimates. What else is open is listed in the
README.
