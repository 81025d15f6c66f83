Integration notes
=================

Heliotrope-SCE is delivered as one hard block, ``heliotrope_sce``, for the
strip between the FTL to the north and the flash backend to the south. This
page gives what chip integration needs beyond the Heliotrope-SCE interface:
the views, the pins, the clocks and modes, the obligations of the neighbors
and the budgets that the block leaves to the chip.

The one layout is released in two speed grades. The 1.2 GHz grade keeps the
name ``heliotrope_sce`` and the 1.3 GHz grade, for the part whose flash
interface runs at 2600 MT/s, is ``heliotrope_sce_1300``. They share the GDS,
LEF, netlist, SPEF and pins, and each has its own constraints and timing
models. From release 1.3 on, the LEF and pin order are those of release 1.2,
so a chip floorplanned for release 1.2 takes either grade unchanged.

Views
-----

``make handoff`` builds the hand-off views from the routed database into
``build/handoff``.

=================== =============================================================
View                Content
=================== =============================================================
GDS                 the merged layout, kit cells included, written without dates
LEF                 abstract of the block, with its pins and obstructions
Liberty             timing models of each grade's FULL and LOW at the slow and
                    fast corners, one session each
netlist             the final Verilog netlist, scan chains stitched, spare cells
                    included
SPEF                parasitics of the routed block, extracted as sign-off
                    extracts them; the kit has one set of rules, so the SS and FF
                    files are equal
SDC                 each grade's constraints of FULL, LOW and SHIFT as plain
                    SDC, one file for each mode at SS and at FF
pin order           ``pin_order_north.txt`` (FTL), ``pin_order_south.txt`` (flash
                    backend) and ``pin_order_west.txt`` (APB and scan), generated
                    from the routed DEF
reports             setup, hold, slew, capacitance and period reports of every
                    mode at SS, TT and FF, the static drop of each rail, the
                    clock tree report and the verdict with all figures, from the
                    last whole sign-off run in ``build/signoff``
=================== =============================================================

The LEF, the eight Liberty models, the twelve SDC files and the pin order are
kept under ``handoff/``. A file of the 1.3 GHz grade has the prefix
``heliotrope_sce_1300_``. ``make handoff-commit`` copies them from
``build/handoff``, and the sign-off run checks that each equals the view just
built. The netlist, SPEF and GDS are built by ``make handoff`` only.
``handoff/MANIFEST`` lists every view with its size and SHA-256, and ``make
handoff-check-manifest`` fails when a fresh hand-off differs from it. At a
fixed thread count every view repeats bit for bit from the same sources.
``make handoff-checks`` runs that comparison and the checks of the
constraints, the models and the pin order below.

Constraints
-----------

The hand-off constraints are plain SDC in ps and fF, one file for each grade,
mode and corner (``heliotrope_sce_full_SS.sdc``,
``heliotrope_sce_1300_full_SS.sdc`` and so on). They hold only
constraint commands with their values and their objects by name, and source
no other file. They are generated from the project's mode constraints, which
take each port budget from the mean clock arrival at the block's registers
through the helper ``at_mean_arrival`` of the sign-off command. The generator
evaluates each mode on the hand-off netlist and parasitics of the corner and
writes the helper's result as a ``-reference_pin`` on the register clock pin
nearest that mean. The comment above the port delays gives the mean and that
pin's early and late arrival. The pin differs between SS and FF in every
mode, so each corner has its own file.

A tool that cannot name the pin may add the late arrival to a ``-max`` input
delay and the early arrival to a ``-min`` input delay, and subtract the late
arrival from a ``-max`` output delay and the early arrival from a ``-min``
output delay. That is how the sign-off timer reads the reference pin of an
output delay, on the data's own side and with no credit for the clock path
that the pin shares with the launching register. A timer that reads the pin
as a capture clock pin instead (early arrival for setup, late for hold, with
that credit) reads the outputs up to 47 ps pessimistic
(runs/output_port_setup_01.rst). ``make
handoff-check-sdc`` reads each file alone and compares the worst setup and
hold slack of every port group with that of the project's mode constraints
on the same netlist and parasitics. All groups were equal in run
``handoff_checks_01``.

Timing models
-------------

The Liberty models of FULL, timed against ``clk_a``, and LOW, timed against
``clk_b``, are written at SS and FF, one session each. They come from the
hand-off constraints of that mode and corner without the ports' driving
cells, because the model writer would add a driving cell's delay to every
arc. SHIFT has no timing model.

The models carry the block's derates: 5% early and late on cells and nets,
and 10% on the macros' typical views. The chip must not derate the model's
arcs again. It sets a derate of 1.0 on the model's cell and applies its own
derates to its own cells and nets only. Derated twice, the models read 13 to
22 ps (median) below the flat block.

The static and asynchronous inputs (``rst_n``, ``scan_mode``, ``scan_en`` and
``scan_in``) have no arcs in the models. The block's constraints bound them to
one core period from the pin without clock latency, a bound that is met
inside the block and signed off with it. The model writer would turn that
bound into a setup arc that credits the block's insertion delay, which read
75 to 253 ps optimistic in a first version of the models, so the constraints
from which the models are written hold a false path from those inputs
instead. The chip gives these inputs no timing against the block beyond its
own reset and test distribution. The model writer also leaves out exceptions
that end at inner pins, so the crossing bounds are not in the models either.

``presetn`` is the synchronous reset of the APB registers. In FULL and LOW it
is an APB input with the 2.0 ns budget on ``pclk`` and a hold check, and the
models of both modes carry its setup and hold arcs to ``pclk``, which the chip
meets as it does those of the other APB inputs. The models also carry its
path into the reset synchronizers, where it forms the power-on reset with
``rst_n``, as setup and hold arcs to ``clk_a`` and ``clk_b`` (``clk_b`` in
LOW), which the chip leaves untimed, because those synchronizers take
``presetn`` asynchronously to their clocks. In SHIFT it is held still like the
test controls.

Timed in a wrapper with the hand-off budgets, the models read every port's
slack between 22 ps below and 1.3 ps above the flat block's at SS, and
between 15 ps below and 0.6 ps above at FF (run ``handoff_checks_01``, second
part). ``make handoff-check-models`` compares every port's setup and hold
slack with a tolerance of 2.0 ps, and an arc that a model holds where the
flat block has none counts against it.

Pins
----

The block is a strip with the long side east-west. Pins lie on three edges.

=========== ============================================================================
Edge        Pins, west to east or south to north
=========== ============================================================================
north       ``cmd_`` and ``rreq_`` in the west half, ``clk_a``, ``clk_b`` and ``rst_n``
            at the middle, ``mupd_`` in the east half
south       ``rret_`` under the reorder buffer, west of the middle, ``prog_`` under
            the packer, east of the middle
west        ``apb_``, ``pclk``, ``presetn``, ``scan_clk``, ``scan_mode``, ``scan_en``,
            ``scan_in``, ``scan_out``
=========== ============================================================================

Each edge's pin order is in its own file under ``handoff/``, with each pin's
centre along the edge, layer, width, direction, bus and bit. The north and
south files count eastward from the block's north-west and south-west
corners, and the west file counts northward from the south-west corner, all
in um. ``make handoff-check-pins`` fails when a committed file differs from
the routed DEF.

Signal pins are on M5 and M7 on the north and south edges and on M4 on the
west edge, at least two tracks apart. The abstract obstructs every layer from
M1 to M9 over the whole die, the pins aside, so the chip routes no wire over
the block and reaches each pin on its own layer from outside the die edge.
The block's cells end at the core, 2.16 um inside the die edge, which is the
keep-out that the chip finds at the pins.

Clocks and modes
----------------

``clk_a`` and ``clk_b`` come from two PLLs and are asynchronous to each other
and to ``pclk``. The block selects one of them at its clock root, so the
neighbors must run on the same PLL output that the block has selected. Each
grade and mode has its own constraint file.

======= =================================== ===========================================
Mode    Constraints                         Use
======= =================================== ===========================================
FULL    heliotrope_sce_full.sdc             ``clk_a`` at 1.2 GHz drives the core
LOW     heliotrope_sce_low.sdc              ``clk_b`` at 800 MHz drives the core
SHIFT   heliotrope_sce_shift.sdc            ``scan_clk`` at 100 MHz shifts every chain
FULL    heliotrope_sce_1300_full.sdc        ``clk_a`` at 1.3 GHz drives the core
LOW     heliotrope_sce_1300_low.sdc         ``clk_b`` at 800 MHz drives the core, and
                                            ``clk_a`` runs at 1.3 GHz
SHIFT   heliotrope_sce_1300_shift.sdc       ``scan_clk`` at 100 MHz shifts every chain,
                                            and ``clk_a`` runs at 1.3 GHz
======= =================================== ===========================================

In the 1.3 GHz grade PLL A runs at 1.3 GHz in every mode, so its LOW and
SHIFT files differ from the 1.2 GHz grade's in ``clk_a`` alone. Paths between
``clk_a`` and the other clocks enter a synchronizer or the register handshake
and are bounded by the shorter period, so those bounds tighten from 833 ps to
769 ps in all three modes of the 1.3 GHz grade.

Port delays count from the mean clock arrival at the block's port registers.
The block's insertion delay from its clock pins is at most 350 ps in FULL and
LOW. The neighbors are balanced to the same insertion delay, so that the
input and output delays of the block's constraints (40% of the period on the
south edge, 45% on the north edge, 2 ns on APB) hold at the chip level. The
budgets that the neighbors get are these:

=================================== ========== ========== ==========
Ports                               1.2 GHz    1.3 GHz    LOW
=================================== ========== ========== ==========
south (``rret_``, ``prog_``), 40%   333.3 ps   307.7 ps   500 ps
north (``cmd_``, ``rreq_``,         375.0 ps   346.2 ps   563 ps
``mupd_``), 45%
APB                                 2.0 ns     2.0 ns     2.0 ns
=================================== ========== ========== ==========

LOW runs from ``clk_b`` in both grades, so its budgets are the same. The
clock report of the routed block (``clock_final.rpt``) gives the arrival at
the port registers, which the neighbors must match in both grades, since the
tree does not depend on the period. Releases 1.4 to 1.6 keep each mean
within 5 ps of release 1.3's, to which the neighbors are balanced, and the
report checks this:

======= ====== =========== =========== =========== ============ ============ ============
Mode    Corner Mean, 1.6   Mean, 1.5   Mean, 1.3   Spread about Latest       Skew, 1.6
                                                   mean, 1.6    arrival, 1.6
======= ====== =========== =========== =========== ============ ============ ============
FULL    SS     280.6 ps    280.5 ps    281.3 ps    19.2 ps      326.6 ps     52.0 ps
FULL    FF     181.3 ps    181.3 ps    180.6 ps    17.6 ps      208.9 ps     33.0 ps
LOW     SS     280.7 ps    280.9 ps    282.8 ps    19.2 ps      326.5 ps     52.0 ps
LOW     FF     181.5 ps    181.9 ps    181.6 ps    17.6 ps      209.0 ps     33.0 ps
======= ====== =========== =========== =========== ============ ============ ============

A chip balanced to release 1.3 needs no change for release 1.6. Each full
layout builds a new tree, whose mean at the port registers can move by about
10 ps, so the tree step sets the root to bring the means back: release 1.4's
tree needed one buffer ahead of the root buffer (runs/neighbours_01.rst), and
release 1.6's tree, which is slower, a smaller root buffer in place of that
buffer (runs/neighbours_02.rst). Both change every sink alike.

The skew counts the macros' clock pins with the registers. The packer's
macros are clocked up to 33 ps before the registers' mean at SS, ahead of the
registers that write them, which saves hold cells at their inputs
(runs/macro_clock_01.rst); no port register is among them.

The spread is the largest distance of one register's arrival from the mean.
The hand-off constraints give the reference pin of each mode and corner, whose
arrival lies within a few ps of that mean.

Resets and rate switch
----------------------

The power-on reset is ``rst_n`` and ``presetn`` low together. The two are low
together only in a power-on reset of the whole controller, with the backend
and the FTL reset with it and no read in flight. A core reset and an APB
reset that overlap while a map unit is arriving are a power-on reset all the
same: the block forgets every read in flight, drops the rest of that map unit
as foreign and sets ``STATUS.PROTOCOL``, and a later return of a forgotten read
is dropped as foreign too. ``presetn`` is asserted and released synchronously
to ``pclk``, as the APB3 reset is, and its route into the block is timed as
that of an APB input (Timing models).
``rst_n`` alone resets the core and takes effect at the third rising edge of
the core clock. The neighbors keep running through a core reset, and the
backend returns every read request that it accepted, also across it.

Software switches the rate as follows: stop the FTL and the backend from
starting new transfers, wait until ``STATUS.IDLE`` reads 1, write ``RATE``
and check that the access ended without ``apb_pslverr``, then switch the
neighbors to the same PLL output and wait for ``RATE.DONE``. Software selects
only a running PLL.

Obligations of the neighbors
----------------------------

* The FTL holds every other write to a partly covered first or last
  destination map unit of a command from the acceptance of its header until
  the map update of that unit is accepted.
* The FTL holds a command whose sources overlap the destination of an earlier
  command until that command has retired.
* An FTL that holds ``mupd_ready`` low inside a descriptor sends at most four
  headers in a row that interrupt a command. The range beats after a fifth,
  from its second, wait until the oldest interrupted command has left, which
  can need the map updates that the FTL holds back (Heliotrope-SCE interface,
  Copy descriptor).
* The backend returns each accepted read request exactly once, whole, with
  its beats contiguous, and also across a core reset.
* ``rst_n`` and ``presetn`` are low together only in a power-on reset of the
  whole controller, which also resets the backend and the FTL, with no read
  in flight.
* The backend abandons an unfinished program unit when it sees
  ``prog_first``.

Faults of the backend
---------------------

From release 1.5 the block frames each map unit on ``rret_`` by its first
beat, its ``rret_last`` and its beat 129, and a map unit that breaks the
framing is malformed (the Heliotrope-SCE interface, Read return). A
malformed return of a slot's own read completes that slot in error, so its
blocks are moved as blocks read in error, and every malformed or foreign map
unit sets ``STATUS.PROTOCOL``.

A map update with ``ERROR`` names a destination map unit that has been
programmed with at least one block read in error or failing a protection
check, and ``ERR_CAUSE`` and the first failing LBA say which. The FTL does
not commit that map update, keeps the destination's old mapping and
completes the Copy command with an error.

``STATUS.PROTOCOL`` reports a fault of the backend channel, not of one
command. With a second fault before the port is back in step, a read can
stay outstanding until the power-on reset, or a later return can be written
as another read's data without ``ERROR``. When the FTL reads ``PROTOCOL``, it
therefore stops issuing commands, commits no further map update of any
command in progress, quiesces and resets the backend channel, applies the
power-on reset of the block with no read in flight, and issues the commands
again. A core reset alone clears ``PROTOCOL`` but does not free a slot whose
read never began a map unit. Software reads ``PROTOCOL`` in the ``STATUS`` read
before an ``ERR_CLEAR``, because the clear takes it too.

Power and drop
--------------

The block's supply pins are the M9 straps of ``VDD`` and ``VSS``, 1.6 um wide
at a pitch of 21.6 um, which run north-south over the whole core. The chip
connects its grid to these straps from above, over their whole length; the
block's grid reaches down through M8, M7, M6 and M5 to the rails and to the
macros' M4 supply pins.

The static drop is limited to 3% of each rail, and the drops of the chip's
grid and the block's add. With the block fed over its whole M9 straps at the
supply and the macro powers of the specification, which are estimates, the
block's own drop in the sign-off of release 1.3 is 2.10% (14.7 mV) in the
1.2 GHz grade and 2.28% (15.9 mV) in the 1.3 GHz grade. On the sign-off
workload the block draws 167.5 mW at 1.2 GHz, of which 140.9 mW is the
macros' estimate, and 181.1 mW at 1.3 GHz, of which 152.5 mW is the macros'
estimate scaled by the clock rate. The chip's grid therefore has 0.7% of the
supply, about 5 mV, from its source to the block's straps in the 1.3 GHz
grade, and 0.9% (6 mV) in the 1.2 GHz grade.

Scan
----

SHIFT is entered with the ports idle by raising ``scan_mode``, which stops
``clk_a``, ``clk_b`` and ``pclk`` at the clock roots and gives every flop to
``scan_clk``. ``scan_en`` high shifts the 16 chains between ``scan_in[i]``
and ``scan_out[i]``. The chain members and their order are in the scan
report of the flow, and the Heliotrope-SCE scan description gives the shift
rule. ``scan_out`` is held low while ``scan_mode`` is low, so the hand-off
constraints of FULL and LOW give it no output delay.

============================ ===================================================
Item                         Setting
============================ ===================================================
chains                       16, chain 0 on the APB root, chains 1 to 15 on the
                             core root
lengths                      58 (chain 0), 772 or 773 (chains 1 to 15), at most
                             800
shift clock                  ``scan_clk`` at up to 100 MHz, with 4 ns input and
                             output delays
``scan_mode``                high for the whole test, set with the ports idle
``scan_en``                  high to shift, low for a capture cycle
``scan_out[i]``              the chain's last flop, inverted when its length is
                             odd, low whenever ``scan_mode`` is low
flops outside the chains     15 clock-root and reset-synchronizer flops and the
                             48 spare flops
============================ ===================================================

Spare cells and metal-only changes
----------------------------------

The block carries 480 spare cells in 24 clusters along the logic band, each
cluster with four INVx2, three NAND2x1, three NOR2x1, two each of AOI22x1,
OAI22x1, AO22x1 and BUFx2, and two SDFHx1, their inputs held low by tie cells
of the cluster and their outputs open (instances ``spare_UNIT_N_KIND_I``).
The Heliotrope-SCE specification gives the mix and the places.

A late functional fix is a metal-only change of the released block. The
fix is made in the RTL of record, ``rtl/``, which then describes the
function of the changed block, and ``eco/`` keeps it as a patch whose reverse
gives the RTL of the release that the change starts from. ``ECO_RELEASE``
in the flow's make include names the change of a metal-only release. ``make
release-layout`` then copies ``rtl/`` to ``build/base/rtl``, reverses the
patch there and builds the base block in ``build/base`` by the unchanged flow
at the base release's thread counts, which gives that release's block bit for
bit without tags or history. It checks the base's GDS against the SHA-256
stored in ``eco/``, stops if they differ, and only then runs the metal-only
stage on ``build/base/final.odb`` with the change file. The changed block,
``build/flow/eco_metal``, is then the released one, which sign-off, the
project's checks, the clock report and the hand-off views read, and its scan
chains and floorplan are those of the base. Release 1.6 is a full layout:
``ECO_RELEASE`` is empty and the released block is the routed one,
``build/flow/final``. ``eco/`` keeps the changes that made releases 1.2 and
1.5 as records, which the tree no longer rebuilds. Release 1.5's change
(``eco/framing.patch``, ``eco/framing.change`` and ``eco/release_1_4.sha256``)
runs at commit 6e823e3 (tag ``v1.5``).

The netlist change comes from the RTL, not from a reading of the netlist.
``make eco-change`` synthesizes ``rtl/``, evaluates the input cone of each
changed register in that netlist and in the released one, over the registers
and ports that the cones read, and tries every move of one input pin of a
gate of the released cone onto an existing net. The moves that give the new
function are written into the change file, nearest net first, and
``eco-change-check`` fails when the committed file is not the one derived
from ``rtl/``. A change that no single pin move makes is reported as needing
spare cells, and its gates are then chosen from the kinds that every cluster
holds. A condition takes a NAND2 or NOR2 with inverters, a two-level
condition an AOI22 or OAI22, a 2:1 select an AO22 with an inverter for the
select, and a repeated net a BUF. A register takes an SDFHx1, which has only
QN, so a register stage inverts and an inverter restores the polarity. Its SE
and SI stay tied low, so it joins no scan chain, and its clock pin goes on
the leaf clock net of a register beside it, which adds one sink to that leaf.

The change file has one statement a line. A ``#`` starts a comment.

=========================================================== =====================================================
Statement                                                   Effect
=========================================================== =====================================================
``move INSTANCE/PIN to NET [NET ...]``                      An input of a placed cell is taken off its net and put
                                                            on one of the nets, which give the same function. Each
                                                            is timed first, and a net that leaves a path within
                                                            20 ps of the FULL setup target is taken only where no
                                                            other serves; otherwise the shortest wire wins.
``use LABEL KIND near INSTANCE``                            The free spare of KIND (``inv``, ``nand2``, ``nor2``,
                                                            ``aoi22``, ``oai22``, ``ao22``, ``buf`` or ``flop``)
                                                            whose center is nearest to INSTANCE is taken.
``connect LABEL PIN NET``                                   The spare's input is taken off its tie cell and put
                                                            on NET, which may also be given as ``INSTANCE/PIN``
                                                            for the net on that pin.
``drive NET from LABEL PIN [taking INSTANCE/PIN ...]``      A new net NET is made on the spare's output, and each
                                                            listed load pin is moved onto it from its old net.
=========================================================== =====================================================

A spare is free while all its inputs are on its cluster's tie net and its
output is open. Inputs that no statement names stay tied low.

``make flow-eco-metal ECO_CHANGE=FILE`` runs ``flow/eco_metal.tcl`` with the
change file on the routed and filled start block, ``build/base/final.odb`` in
a metal-only release, where the change file is the release's by default, and
``build/flow/final.odb`` otherwise. It writes
``eco_metal.odb``, ``eco_metal.def`` and ``eco_metal.v`` in ``build/flow``,
extracts and times them in FULL, LOW and SHIFT at SS and FF (reports in
``build/flow/reports/eco_metal``), streams ``eco_metal.gds`` and compares it
with the start block's GDS layer by layer, every layer flattened
(``masks.rpt``). The stage records every cell, opens an incremental global
route and makes the edits. Each net that an edit touches is timed on
placement estimates before and after the edits, setup in FULL at SS and hold
at FF in FULL, LOW and SHIFT, and the stage stops if an edit takes one below
the FULL setup target or the hold target. The setup target is the release's
FULL setup margin in the grade whose constraints the flow times, +10 ps at
1.3 GHz, which leaves at least +44 ps at 1.2 GHz on every path class. The
hold target is the release's hold margin, +6 ps in both grades. A net that lost a pin loses
its wires and is routed again. A net that only gained a pin keeps its wires,
and the router adds the branch to the new pin, so the layers of its old route
stay as they were. Where the router stops at a pin without an access point on
a net that was not touched, the nets that its message names lose their wires
too and the route runs once more. Antenna repair, if the count rises, uses
jumpers only.

The stage fails and writes no database when a statement can't be read or
names a missing instance, net or pin, when a moved pin is not a connected
input or its new net is not another signal net, when no free spare of a kind
is left, when a used spare has an input off every net or an output without a
load, when the router's own check or the antenna check counts more
violations than before, when a cell pin of a touched net is reached by no
wire or via, and when any cell was moved, changed or added or removed. Its
report ``eco_metal.rpt`` gives each candidate net of a move with its added
wire and timing, each pin moved, the spare chosen for each label with its
distance, the setup and hold of each touched net before and after the
edits, the nets routed again, whether the router's retry ran and with which
nets, the antenna count after the route and after each repair round, and
these counts.

Sign-off of a changed block uses each grade's configuration with its files
pointed at the changed DEF and GDS and the synthesis of ``rtl/``, and a
``[frozen]`` table that starts from the start block's DEF. It keeps the
ports, placement, base layers, clock tree, pins, pin order and outline, and
the wiring layers that the change leaves alone, and goals hold the release's
setup and hold margins and allow no cell to be added or moved. A spare's
input is reached through a new VIA12 cut on its M1 pin, which the frozen check
counts as an M1 change even where the M1 mask stays the same, so a change
that uses spares keeps only the layers above its highest rerouted wire; a
spare register's clock branch is routed on M5 and M6. Releases 1.2 and 1.5
were signed off in this way. The configurations of releases 1.3, 1.4 and 1.6
hold no such table, because their blocks are full layouts.

Release 1.2 was made in this way (run ``eco_metal_02``). Its change moves
one input of the AND2 that sets the protocol flag from the QN of
``port_outstanding`` to the QN of ``port_stale``, uses no spare cell and
routes two nets. Of the masks, M2, V2, M3, V3 and M4 changed and every other
layer is release 1.1's, base layers, M1 and V1 included. The block's LEF,
pins, pin order, constraints and port timing are those of release 1.1, and
its GDS, netlist and SPEF are new. The procedure had been tried before on
two changes that the design does not carry, in a scratch build of the routed
layout of commit a13e442 (run ``eco_metal_01``). On release 1.3's block, of
two such trial changes on spare cells, the stage refused the one that took a
port path below the target and routed the other with no violation, no cell
moved and M2 to M5 changed (run ``eco_metal_03``). Those trial change files
name cells and nets of release 1.3's netlist, so they do not apply to release
1.4's block.

Release 1.5 was made in this way on release 1.4's block (run
``eco_metal_04``). Its change, ``eco/framing.change``, was written by hand
because no single pin move gives the new framing, and the two-step
equivalence of ``make eco-equiv`` proves it against ``rtl/``. It moves 18
input pins, 5 onto existing nets and 13 onto the outputs of 38 spare cells
of the reorder buffer's clusters 2 to 4 (4 SDFHx1, 6 AO22, 6 AOI22, 1 OAI22,
6 NAND2, 3 NOR2, 11 INV and 1 BUF, 6.5 to 20.9 um from the cells they serve),
and routes 89 nets again; the frozen check counts 96 rerouted nets, no cell
added, removed, resized or moved, and no change of the ports, placement,
base layers, pins, pin order or outline. The four spare registers
(``spare_reorder_2_flop_0`` and ``_1``, ``spare_reorder_3_flop_0`` and ``_1``)
hold the first beat's tag bits 4:3, the flag of a beat with another tag
and the inverted beat-129 flag; their
clock pins moved from their cluster's tie net to the leaf nets of the port
registers and of the beat count, which is the only change of the clock tree.
The masks M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 changed: M2 and V1
for the new pin connections, V2 to M5 for the local routes and the routes
between the clusters, V5 and M6 for the spare registers' clock branches and
longer signal routes, and V6 and M7 for five rerouted nets that climb to M7,
the input buffers' outputs of ``rret_tag[3:0]`` and the unit's continue
flag. The base layers, M1, V7, M8, V8 and M9 are release 1.4's. The LEF and
the pin order are release 1.4's byte for byte; the six SDC files of each
grade keep release 1.4's budgets and port groups, but their reference pin
moved to another register clock pin, since the mean arrival at the
registers moved by 0.01 ps with the four new sinks (280.73 ps at SS in FULL,
280.72 ps in release 1.4). The GDS, netlist, SPEF and timing models
changed.
