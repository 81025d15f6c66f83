Heliotrope-SCE specification
============================

Heliotrope-SCE is the simple-copy offload engine of an NVMe SSD controller. It
executes NVMe Copy commands without host transfer. The FTL sends one
descriptor for each command, with up to 128 source ranges of 512-byte LBAs.
Every block carries 8 bytes of Type 1 protection information. The engine reads
the source as 4 KiB map units from the flash backend, puts the returns back in
request order, checks the protection information, rewrites the reference tag
to the destination LBA and packs the blocks into 16 KiB program units for the
backend. It reports every destination map unit that it programmed to the FTL,
in LBA order.

The block is one flat level, ``heliotrope_sce``, in ASAP7 with 20 SRAM
macros. It runs at 1.2 GHz from ``clk_a`` (FULL) or at 800 MHz from ``clk_b``
(LOW), from one layout, and shifts its scan chains at 100 MHz (SHIFT). The
same layout is also signed off as a 1.3 GHz speed grade. Ports,
transfer formats and registers are defined in the Heliotrope-SCE interface.

Data flow
---------

A command passes through the units in order.

=================== ================================================ ==================
Unit                Function                                         Macros
=================== ================================================ ==================
command unit        accepts descriptors, holds the ranges, splits    2 x 128x64
                    them into map-unit reads, allocates reorder
                    slots in sequence order
reorder buffer      writes returns into their slots, tracks          8 x 256x128,
                    completion, releases the head slot in order      1 x 64x256
realigner           drops blocks outside the ranges, checks guard,   none
                    application tag and reference tag, rewrites the
                    reference tag, gives each block its destination
packer              assembles program units in a double buffer,      8 x 256x128,
                    streams them to the backend, sends map updates   1 x 64x256
control             clock root, resets, rate switch, APB registers   none
=================== ================================================ ==================

Every unit runs on the core clock, which is ``clk_a`` in FULL and ``clk_b`` in
LOW. Only the APB registers run on ``pclk``.

Command unit
------------

The command unit loads a whole descriptor into its range table before it
issues the first read, so it knows the destination length and whether the
first and last destination map units are partly covered. The range table is
two 128x64 macros side by side, one 128-bit entry for each range. The next
descriptor is accepted once every range of the current command has been read
out of the table, which hides the load behind the reads in flight. The port
counts the range beats of each descriptor and holds ``cmd_ready`` low after
the last one until the intake is empty and the table is free, so a header is
loaded at once and its range beats never wait for the table or for the
reorder slots. A header that interrupts a command is loaded at once too. The
interrupted command only needs its reject token, so its ``CID`` and
``SDLBA[47:3]`` move to a reject queue of four entries, which the sequencer
empties ahead of the loaded command. With the queue full, the interrupting
header waits in the port buffer until the sequencer takes the oldest entry.

Each range is split into map-unit reads. The mask of a read holds the range's
blocks in that map unit. The destination is contiguous, so each read also
carries the destination LBA of its first kept block. A first destination map
unit that starts after its block 0 is read before the first source read, and
a partly covered last one that was not read first after the last source read,
each with the complementary mask. Where the whole destination lies inside one
map unit and starts after its block 0, a single read of it, before the source
reads, carries both the head and the tail blocks. Such a
read of old contents waits until every earlier command has retired, that is
until its last map update has been accepted. This is stricter than the rule
that only updates of the same map unit must be accepted, and costs throughput
only for unaligned commands that follow each other closely.

Request ``n`` of the core reset period uses reorder slot ``n mod 8``. Slots
are therefore freed and reused in sequence order. The request's tag is the
slot and the generation bit.

A malformed descriptor issues no read. It leaves the command unit as a reject
token that follows the reads of earlier commands through the realigner, so its
map update keeps the order of the updates.

Reorder buffer
--------------

The reorder buffer holds eight slots of 4 KiB in two banks of four 256x128
macros. Each bank is 512 bits wide and 256 lines deep. Slot ``s`` uses bank
``s mod 2`` from line ``64 x (s div 2)``. Macro ``i`` of bank 0 and macro
``i`` of bank 1 hold the same 128 bits of a line and stand as a mirrored pair
around one pin channel, so the bank select is a local 128-bit multiplexer in
that channel. A free-running phase bit divides the cycles into write cycles
and read cycles for the data banks. Two return beats are assembled into one
512-bit line and written on the next write cycle, and one line is read on each
read cycle and sent as two beats. One beat per cycle enters and one leaves.

The protection fields of a slot, two 256-bit words, are kept in a 64x256 macro.
It does not follow the phase bit. It is read on demand, and a write waits in a
two-word write queue while a read is served.

A return's protection beats come first, so a slot is complete with its last
data beat. The release decision takes one cycle: the head sequence number
selects the head slot's completion flag, and a set flag starts the slot's
read-out in its bank.

Release path
~~~~~~~~~~~~

From the cycle in which the head slot's last beat is accepted at ``rret_``,
its first beat reaches the realigner input register within 9 cycles when no
other slot is being read out. The budget is:

===== ==========================================================================
Cycle Step
===== ==========================================================================
0     last beat accepted into the port register
1     completion flag set
2     release decision on the head slot
3     address transport to the pair channels
4     at most one wait for a read cycle
5     macro read
6     read register in the channel
7     transport to the realigner
8     realigner input register
===== ==========================================================================

The budget holds only if no address or read-data path crosses more than about
one pair. The release logic and the realigner input register are therefore
placed under the middle of the reorder row, and the path from the realigner to
the packer takes the extra pipeline stages.

The design takes fewer cycles than the budget. The first beat of a released
slot is a protection word, which does not wait for a read cycle, and the
protection macro's output is written straight into the output queue. The
first beat is transferred to the realigner 6 cycles after the last return beat
(reorder buffer unit bench, every uncontended release). An assertion in the reorder buffer
checks the bound on every uncontended release.

Generation and stale returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generation bit survives a core reset, toggles at each one and is cleared
only by the power-on reset. A generation bit alone fails after two core
resets, because the bit returns to its old value while a slow return is still
in flight. Each slot therefore also keeps an outstanding flag and a stale flag,
both cleared only by the power-on reset. The outstanding flag is set when the
slot's request is accepted and cleared by the last beat of its return. A core
reset marks every outstanding slot stale. A stale slot is not reused until its
return has arrived, and that return is accepted and dropped. At most one
request is outstanding on a slot at any time, across any number of core
resets.

Each slot also keeps the generation of its read, loaded when the request is
accepted on ``rreq_`` and cleared only by the power-on reset. The port stage
classes a map unit at its first beat, from the flags and the read generation
as registered, so a read accepted at that edge does not count: the unit is
written if the slot's read is outstanding, not stale and of the tag's
generation, is the stale return if the slot is stale and the generation is
its read's, and is foreign otherwise. The class and an open-unit flag survive
a core reset, which turns a unit being written into a stale return. A stale
return frees its slot, and a foreign unit writes no beat and frees nothing
(Heliotrope-SCE interface, Read return).

Realigner
---------

The realigner takes one read context from the command unit for each released
map unit, in request order. It captures the eight protection fields, drops the
blocks outside the mask and gives every kept block its destination LBA. A
source block takes the next destination LBA of its command. A block of an
old-contents read keeps its own LBA and its protection field.

The guard is computed at 256 bits per cycle. The contribution of each beat is
computed in a pipelined XOR network and folded into the running CRC with a
16 by 16 matrix that advances it over 256 bits, so the loop through the
running CRC is one short XOR level. The check result and the rewritten
protection field travel with the block's last beat. A failing block is still
moved, and its map unit's update carries the error flag.

The packer sits about 250 um east of the realigner, so the realigner's output
passes through plain register stages that the placer spreads along the band.

Packer
------

The packer assembles program units in a double buffer of eight 256x128 macros,
two halves of four, each half 512 bits by 256 lines, which is one 16 KiB
program unit. The halves pair like the reorder banks, and the two macros of a
pair share their write-data and address nets, so they follow a phase bit. The
protection fields of a program unit are eight words of a 64x256 macro. The
macro holds four sets of eight words, used in turn by successive program
units, so the protection write of a new unit never lands before a delayed
read of an older one.

A block is written at its position in the unit, so blocks of an old-contents
read can arrive before or after the copied blocks of the same map unit. A unit
is closed when all 32 of its blocks have arrived or when the last block of its
command has arrived. It is then sent as data beats followed by protection
beats, while the other half fills. The map updates of the unit are sent after
its last beat has been accepted, one for each frame in ascending order.

Memories
--------

=============== ================= ===== ========================================
Role            Macro             Count Organization
=============== ================= ===== ========================================
range table     fakeram7_128x64   2     128 entries, one 128-bit range each
reorder data    fakeram_256x128   8     two banks of four, 512 bits by 256 lines
reorder PI      fakeram7_64x256   1     two words for each slot
packer data     fakeram_256x128   8     two halves of four, 512 bits by 256
                                        lines
packer PI       fakeram7_64x256   1     eight words for each program unit,
                                        four sets in turn
=============== ================= ===== ========================================

All macros are single-port. Eight slots is the only accepted value that fills
the twenty macros exactly. The kit provides typical Liberty views only. Timing
derates them by 10%, and every timing and power figure that rests on them is
an estimate.

Clocking
--------

============ ========= ===================== ================= ===============
Clock        Period    Setup uncertainty     Hold uncertainty  Pin
============ ========= ===================== ================= ===============
``clk_a``    0.8333 ns 25 ps                 8 ps              north, middle
``clk_b``    1.25 ns   38 ps                 8 ps              north, middle
``pclk``     5.0 ns    150 ps                8 ps              west
``scan_clk`` 10.0 ns   300 ps                8 ps              west
============ ========= ===================== ================= ===============

The core clock root has one gating level, because the 350 ps insertion budget
cannot pay for a multiplexer and a scan multiplexer in series. ``clk_a``,
``clk_b`` and ``scan_clk`` each pass through a kit clock-gate cell into one
OR3, and the root cells are SLVT. The kit has no MUX2. The enables of the
``clk_a`` and ``clk_b`` gates come from two-stage synchronizers in their own
clocks, and each side opens only after the closed state of the other side has
reached it. ``scan_mode`` opens the scan clock gate and closes the other two.
``pclk`` and ``scan_clk`` reach the APB registers through the same structure
with an OR2. ``clk_a``, ``clk_b`` and ``pclk`` are asynchronous to each other,
and ``clk_a`` and ``clk_b`` are exclusive behind the root.

============ ============ ===================================================
Mode         Core clock   Selected by
============ ============ ===================================================
FULL         ``clk_a``    the ``clk_b`` and ``scan_clk`` root gates held closed
LOW          ``clk_b``    the ``clk_a`` and ``scan_clk`` root gates held closed
SHIFT        ``scan_clk`` the ``clk_a`` and ``clk_b`` root gates held closed
============ ============ ===================================================

The mode constraints hold the unused gates' enables at 0 and leave
``scan_mode`` and ``scan_en`` free. A clock-gate cell whose enable is held at
1 passes no clock edge in static timing, so holding ``scan_mode`` would stop
``pclk`` in FULL and LOW and ``scan_clk`` in SHIFT.

Rate switch
~~~~~~~~~~~

A rate switch is an APB write to ``RATE``. The request crosses into the core
by a four-phase handshake. In the cycle it arrives the core drops every ready
and stops issuing. It checks its own idle state in the next cycle, because a
unit that registers its ready can still take one transfer in the first, and
only if idle loads the selection flop. The access ends with an error if the engine was busy, and the
selection stays. The selection flop is loaded only by an accepted switch and
reset only by the power-on reset.

With traffic paused, the first full-width edge of the new clock must reach the
root output within 10 cycles of ``clk_b`` (12.5 ns) of the ``pclk`` rising
edge that samples the setup phase of the access. No high or low pulse at the
root output may be shorter than
half the ``clk_a`` period. Both figures are measured at 1 fs resolution in the
clock-root bench, which drives the control unit alone, because the top-level
testbench may not look inside the design. Over seeds 1 to 40 the worst switch
took 8.972 cycles of ``clk_b`` at 1.2 GHz and 8.811 at 1.3 GHz, and the
narrowest pulse was half the generated ``clk_a`` period (clock-root bench,
Verilator, at commit aa1b63f). The bench applies the power-on reset to
running clocks, so that every asynchronous reset acts as its level would in
silicon, and judges a seed only after the selection flop has been reset.

Resets
------

``rst_n`` and ``presetn`` low together are the power-on reset, which clears
everything and selects ``clk_a``. ``rst_n`` alone resets the core. Its
assertion is synchronized to the core clock, so no output changes between
clock edges, and only the power-on reset asserts asynchronously. The core
reset synchronizer is built from the kit's resettable flops and kept out of
the scan chains. Core flops use a synchronous reset from it, because the kit's
scan flops have no reset pin, and they see clock edges throughout the reset,
because no reset closes a clock gate. Every valid and ready output is gated by
the synchronizer's output. ``presetn`` alone resets the APB registers and their
side of the crossings, and leaves the clock selection and the traffic alone.

Scan
----

Scan uses 16 chains of at most 800 flops, stitched by location after the first
global placement. The APB domain has its own chain, so no chain crosses from
the core tree to the ``pclk`` tree. The clock-root control flops and the reset
synchronizers are the only flops outside the chains. Clock gates on the wide
data registers are kit clock-gate cells behind a wrapper, with the test enable
on ``scan_en``.

Floorplan
---------

The block is a strip between the FTL to the north and the flash backend to the
south, with the outline 4:1 and the long side east-west.

The macros cover 26,306 um\ :sup:`2`: sixteen 256x128 of 16.72 by 84 um
(1,404.5 um\ :sup:`2` each), two 64x256 of 33.25 by 46.8 um (1,556.1 each) and
two 128x64 of 16.72 by 21.6 um (361.2 each). With the cell area of the
synthesized netlist, the core is sized for 53% utilization of cells, taps and
macros. The 84 um macros stand in one row flush with the north edge of the
core, which leaves a logic band about 40 um high along the south edge, where
the wide ports enter.

The requirements plan about 50,000 placed instances. The block places fewer:
38,307 cells in release 1.1, with 480 spare cells among them, besides 9,717
taps and the 20 macros. The reorder depth sets the size. Eight slots are the
only accepted depth that fills the twenty macros, and the logic around them
synthesized to 29,989 cells. The hold repair of release 1.1 gives each end the
delay that it lacks with the kit's hold cells, one or two cells an end
instead of chains of buffers, and clocks the packer's macros ahead of the
registers that write them, so the hold cells fell from 5,706 in release 1.0
to 1,774 and the placed cells from 42,207 to 38,307. The function is the
same in both releases. Release 1.2 changes the function of one status bit in
the metal layers of release 1.1's block and keeps its cells. Release 1.3 is
a full layout from synthesis again, on the same outline and pins, for the
1.3 GHz speed grade.

From west to east the row holds the two 128x64 macros with the command unit,
the reorder protection macro, the four reorder pairs, a gap of about 30 um
under the clock pins for the clock root, the four packer pairs and the packer
protection macro. A macro's pins are all on M4 along one long side. The two
macros of a pair are mirrored about a channel of about 8 um, and flipped so
that their clock and address pins lie nearest the logic band.

========================================================== ======= ===========================
Ports                                                      Edge    Position
========================================================== ======= ===========================
``cmd_``, ``rreq_``                                        north   west half
``clk_a``, ``clk_b``, ``rst_n``                            north   middle
``mupd_``                                                  north   east half
``rret_``                                                  south   under the reorder buffer
``prog_``                                                  south   under the packer
``apb_``, ``scan_``, ``pclk``, ``presetn``, ``scan_clk``   west    west end
========================================================== ======= ===========================

Outline
~~~~~~~

The outline was derived once, on the netlist of the frozen RTL (29,989
synthesized cells, 5,199.8 um\ :sup:`2` of cells and 26,306.2 um\ :sup:`2` of
macros), and is fixed since. The core area is the area of cells, macros and
an estimate of the taps divided by 0.53. A 4:1 die with a core margin of
2.16 um on every side and that core area is then rounded down to whole rows
(0.27 um) and sites (0.054 um). That core was narrower than the macro row with
its channels and gaps (493.02 um) and 2 um at each end, so it was widened to
the row at 4:1, which gives the block's outline:

===================== ===========================================
Figure                Value
===================== ===========================================
die                   501.390 x 125.280 um, 62,814 um\ :sup:`2`
core                  497.070 x 120.960 um (448 rows)
starting utilization  52.9% of the core, taps included
logic band            35.88 um under the macro row and its halo
===================== ===========================================

The floorplan script takes these figures as given and stops if the macro row
and 2 um at each end no longer fit the core width, or if the band under the
macros and their 1.08 um halo is less than 30 um high. The specification's
limits hold the die area to at most 62,815 um\ :sup:`2`.

Spare cells
~~~~~~~~~~~

The block carries spare cells so that a late functional fix can be made in
the metal layers alone. A fix in this design is most often a changed
condition in a state machine, an enable, a select between two values or a
register added to a control path, so each cluster holds the gates that such
a fix needs:

=============== ======= ==========================================================
Cell            Count   Use
=============== ======= ==========================================================
INVx2           4       polarity, and the select's complement of a 2:1 select
NAND2x1         3       conditions
NOR2x1          3       conditions
AOI22x1         2       and-or conditions, two levels in one cell
OAI22x1         2       or-and conditions, two levels in one cell
AO22x1          2       2:1 select with one inverter (the kit has no MUX2)
BUFx2           2       repeating a rerouted net
SDFHx1          2       a state bit or a pipeline stage
=============== ======= ==========================================================

Twenty-four clusters of these 20 cells give 480 spare cells, 1.0% of the
46,181 standard cells placed in the first signed-off layout. They are spread
over the units in proportion to their logic: 2 at the control block at the
west end, 4 under the command unit's macros, 6 under the west half of the
reorder row, 6 for the realigner between the middle of the reorder row and
the middle of the packer row, 4 under the rest of the packer row and 2 at the
map update logic at the east end. Each cluster is packed into a few rows,
alternately at 55% and 85% of the band's height, next to the logic that
gathers under the macro row. Along the band, every point of a unit's span is
then within about 15 um of one of its clusters.

Every spare input, the flops' clock pins included, is held low by a tie cell
of its cluster (at most 10 inputs to a tie cell), and every spare output is
left open. The spares are inserted and fixed before global placement, and the
repairs may not size, move or use them. The spare flops have no clock, so
they hold no state that a test could load or observe, and they are on no
scan chain. They are listed with the reason among the flops outside the
chains in the scan report, and the flow's own constraint check accepts their
clock pins, and only theirs, as unclocked.

Signals route on M1 to M7. The grid has rails on M1 and M2, straps on M5 and
M6, with M5 over every macro to reach its M4 supply pins, and a mesh on M8 and
M9, whose M9 straps are the block's supply pins. The static drop limit is 3%
of each rail. Macro power is taken as 4 mW for each 256x128, 3 mW for each
64x256 and 1.5 mW for each 128x64 at 1.2 GHz, so the drop figure is an
estimate.

Timing budgets
--------------

================================ ====================== ============= ============
Ports                            Input and output delay Inside, FULL  Inside, LOW
================================ ====================== ============= ============
south (``rret_``, ``prog_``)     40% of the period      500 ps        750 ps
north (``cmd_``, ``rreq_``,      45% of the period      458 ps        687 ps
``mupd_``)
APB                              2.0 ns                 3.0 ns        3.0 ns
scan, and every port in SHIFT    4 ns                   6 ns          6 ns
================================ ====================== ============= ============

Port delays count from the mean clock arrival at the registers, because both
neighbors are balanced to the same capped insertion delay. Every port is
registered next to its pin. A macro read costs about 240 ps of the 833 ps
period after derating, so every macro output is registered in its channel.
Transport along the strip gets its own pipeline stage wherever a path crosses
more than about one pair. At most 35% of instances are SLVT.

The clock tree starts at the root beside the clock pins and reaches about
420 um, down to the band, 250 um along it and up the channels, within 350 ps
of insertion delay and 80 ps of skew in FULL and LOW, root included. The stage
budget at SS with derating is 70 ps for the root, 170 ps for the trunk and
100 ps for the leaves. Registers on port paths form one group within 30 ps of
its mean arrival at every corner.

Speed grades
------------

The block is built once and signed off in two speed grades. The 1.2 GHz
grade is ``heliotrope_sce``. The 1.3 GHz grade, ``heliotrope_sce_1300``, is
the part whose flash interface runs at 2600 MT/s, so PLL A runs at 1.3 GHz
(16 channels x 2600 MT/s over 32 bytes) in FULL, LOW and SHIFT. Both grades
use the same netlist, layout, outline and pins, and every function is the
same.

==================================== ==================== ====================
Figure                               1.2 GHz grade        1.3 GHz grade
==================================== ==================== ====================
``clk_a`` period                     833.334 ps           769.231 ps
``clk_a`` setup uncertainty          25 ps                24 ps
south port delay, FULL (40%)         333.3 ps             307.7 ps
north port delay, FULL (45%)         375.0 ps             346.2 ps
inside the block, south, FULL        500 ps               461.5 ps
inside the block, north, FULL        458 ps               423.1 ps
crossing bound of a ``clk_a`` pair   833.334 ps           769.231 ps
narrowest pulse at the root          416.667 ps           384.615 ps
256x128 macro power                  4.0 mW               4.333 mW
64x256 macro power                   3.0 mW               3.25 mW
128x64 macro power                   1.5 mW               1.625 mW
FULL setup margin at sign-off        +40 ps               +10 ps
==================================== ==================== ====================

The setup uncertainty is 3% of the period rounded up, as 37.5 ps is for
``clk_b``. The pulse limit is half the generated ``clk_a`` period, measured
at 1 fs. At 1.3 GHz the simulator rounds the half period to 384.616 ps. The
macro powers are the 1.2 GHz figures scaled by the clock rate, so the power
and drop figures of the 1.3 GHz grade are estimates as well. The setup margin
is what sign-off must leave at SS with OCV in FULL. It gives a later
metal-only change room on the tightest paths.

Everything else is the same in both grades. ``clk_b``, ``pclk`` and
``scan_clk`` keep their periods and uncertainties, every hold uncertainty is
8 ps, and LOW keeps its port budgets of 500 ps and 563 ps. The APB and scan
budgets, skew within 80 ps and insertion delay within 350 ps from the clock
pin in FULL and LOW, the port register group within 30 ps, a rate switch
within 10 cycles of ``clk_b``, the head slot's first beat at the realigner
within 9 cycles of its last return beat, throughput of at least 990 beats in
1,000 cycles, the release decision in one cycle, at most 35% SLVT instances
and a static drop within 3% of each rail hold in both.

``clk_a`` is defined in every mode, so the 1.3 GHz grade's LOW and SHIFT
constraints differ from the 1.2 GHz grade's in ``clk_a`` alone. Its LOW
core runs from ``clk_b`` as before, and only the bounds on paths between
``clk_a`` and the other clocks tighten. Both grades' constraints come from
the same two files, with the grade as a parameter. The layout is optimized
against the 1.3 GHz grade's three modes and is signed off in all six.

Protocol models
---------------

The in-order release of out-of-order read returns is model-checked with two
Murphi models in ``model/``, checked with Rumur (Debian package ``rumur``,
version 2025.02.02). ``make model`` translates each model, compiles the
verifier with ``-O2 -mcx16`` and runs it with four threads. It fails on an
assertion, an invariant, a cover statement that is never reached, a deadlock
(a state without an enabled rule), a liveness failure, or a run longer than
five minutes. The models are run outside CI.

Both models are written at the smallest size at which requests meet on one
slot. Fields that hold no information in a state (an empty register, a free
slot, a request that has returned) are undefined, so that equal situations
are one state.

Message model
~~~~~~~~~~~~~

``model/release_messages.m`` follows the read requests, the return beats, the
releases and the core resets one message at a time. The command unit issues
request ``n`` on slot ``n mod SLOTS`` with the tag ``{generation, slot}``
when the slot is free, and the issue reaches the slot's outstanding flag and
read generation one step later. A correct backend returns every accepted
request exactly once, in any order, as 3 beats without beats of another map
unit in between, with the last flag on the third, and also across core
resets. The data of a beat is represented by its request's sequence number
and its beat number.

The port of the reorder buffer frames the beats as the interface's Read
return section states, scaled to 3 beats. A map unit ends at its last flag
or at its final beat (beat 2, which stands for beat 129), whichever comes
first, so beat 1 stands for every beat strictly inside a unit. The port
keeps the slot and the whole tag of the first beat, its class and its beat
count to the end of the unit, across core resets, and the power-on reset
clears them. The class is taken once, at the first beat, from the slot's
outstanding flag, stale flag and read generation, into the classes of the
interface's table. A beat is written only when the class is the slot's own
and the beat carries the first beat's tag. At its end an own unit completes
its slot, in error when it was malformed, and an own or stale unit frees it.
A foreign unit changes no flag. A core reset turns an own unit into a stale
one. ``STATUS.PROTOCOL`` is set at the end of a foreign unit and at every
beat that shows a fault (an early last flag, a final beat without it, or
another tag), and a core reset clears it.

The model also holds a faulty backend. It sends map units that no request
asked for, called foreign units here: one of the other generation than the
read for a slot whose read is outstanding and not stale, one of the other
generation for a stale slot, and one of either generation for a slot with
no read outstanding. A foreign unit starts between the backend's map units
while the port is between units, also on the slot of an issue that has not
reached its flags. The backend also makes one framing fault in a run, of one
of four kinds: a return that ends with an early last flag and sends no more
beats, a return whose final beat lacks the last flag, a beat after the first
that carries another tag in place of a return's beat (in a read's return or
in a foreign unit), and a return abandoned after one or two beats. Beats of
reads after the model's last request are sent only while a unit is open and
the backend has nothing else to send. They carry the other generation of
the unit's slot, have no last flag and stand for the traffic that ends a
unit left open by an abandoned return. Ghost variables record the first
beat's tag, the end of each foreign unit and each fault shown since the last
core reset, and any fault of the backend since the power-on reset.

A return of a correct backend whose first beat finds its slot without an
outstanding read, or with a read of another generation, is an error, because
the state cannot expect it.

=========================== ======================================================
Check                       Condition
=========================== ======================================================
Ownership                   A beat is written only into the slot of its unit's
                            first beat and only with that beat's whole tag, and
                            only the first beat's slot is completed or freed at
                            the end of a unit. A written beat belongs to the
                            read that holds its slot, and no beat of a foreign
                            unit or of later traffic is written. A read holds
                            its slot from its flag until the backend has sent
                            or abandoned its return. The slot stays outstanding
                            with the read's generation, and it is stale exactly
                            when a core reset has passed since the read was
                            issued. At most one request issued since the last
                            core reset is in flight on a slot.
Data                        A slot released without error holds the data of the
                            request that was issued on it in all 3 beats, each
                            at its own beat number.
Order                       Slots are released in issue order, counted from the
                            first request after the last core reset.
Liveness (bound)            An outstanding slot has its read in flight at the
                            backend, or is the first beat's slot of the open
                            own or stale unit, which ends within its remaining
                            beats of any kind (an invariant).
Liveness (drain)            From every state a state is reachable in which no
                            unit is open, no slot is outstanding or complete,
                            and every read issued since the last core reset has
                            been released (Rumur's liveness property).
Deadlock                    A state without an enabled rule is reached only when
                            every request has returned and been released.
Protocol flag               ``STATUS.PROTOCOL`` is set exactly when a foreign
                            unit has ended or a beat has shown a fault since the
                            last core reset, and only after a fault of the
                            backend. No return of a correct backend sets it,
                            also when a core reset interrupts it.
Reached cases               Cover statements, each of which must be reached: a
                            foreign unit that starts on the slot of an issue on
                            its way to the flags, a read accepted during a
                            foreign unit for its slot, an issue that reaches the
                            flags of a foreign unit's slot, a foreign unit for a
                            slot left stale by one or three core resets and one
                            for a slot left stale by two, a core reset inside a
                            foreign unit, inside a slot's own return and inside
                            a malformed unit, a beat strictly inside a unit
                            written, a malformed own, stale and foreign unit
                            ending, a return that starts inside an open unit, an
                            early last flag on a first and on an inner beat,
                            another tag on a final beat, and a slot released in
                            error.
=========================== ======================================================

The two liveness checks together say that every accepted read completes,
in error or not, or is left stale by a core reset and then freed, provided
beats keep arriving at the port. The bound needs no fairness. The drain
property may use the core resets that are left on its path, so from a state
with resets left it shows that the slots are freed but not that every read
completes without a reset. From the states in which all three core resets
have been used it shows both. Neither check says how many cycles the
release takes, which is the pipeline model's bound.

The model sets the flag in the step of the beat, and the design at the third
clock edge after it. A core reset in between clears it as it clears a set
flag, so the outcome is the same. The ghost variables are cleared by the
core reset too, so the check compares the flag with the foreign units and
faults since the last core reset. The protocol check applies only with the
flags (``FLAGS`` true), because with the generation bit alone every return
that a core reset left behind is dropped with the flag.

The design sets the outstanding flag and the read generation at the edge that
accepts the read on ``rreq_``, and the model one step after the issue. A
foreign unit whose first beat falls between the two steps stands for a first
beat at the edge that accepts the read, which the interface does not count.
``make model`` runs with ``FOREIGN_WHOLE`` false, so core resets and issues
fall inside foreign units. With ``FOREIGN_WHOLE`` true, a foreign unit ends
before a core reset and before an issue reaches its slot's flags, which was
the restriction of release 1.3's model.

``make model-faults`` checks the checks themselves. It builds eight copies of
the message model, each with one or two lines changed by sed, and fails when
a copy equals the model. It runs each copy with one thread and passes only
when the first error that the verifier reports is the check named for the
copy. The first two copies take the ``PROTOCOL`` rules of earlier releases
and must fail the protocol check. The next two take release 1.3's classing
rules and must fail an ownership or data check. The last four take release
1.4's framing, in which a unit ends at its last flag only and the port takes
the tag of each beat, whole or one rule at a time. In the copy with the
whole framing the ownership assertions fail first, so a fourth copy makes
them true to show the liveness failure. In the run recorded here the copies
failed so, with these shortest traces:

================================= ========================================= ========= ===== ======
Copy                              Rule in the copy                          Check     Rules States
================================= ========================================= ========= ===== ======
``release_1_1_rule``              ``PROTOCOL`` for a dropped unit whose     protocol  5     332
                                  slot has no read outstanding (release
                                  1.1)
``release_1_3_rule``              ``PROTOCOL`` for a dropped unit whose     protocol  5     375
                                  slot is not stale (release 1.3)
``last_beat_class``               every beat classed by its slot's state    ownership 4     145
                                  as it arrives (release 1.3)
``stale_either_generation``       a stale slot takes a unit of either       ownership 6     803
                                  generation (release 1.3)
``release_1_4_framing``           a unit ends at its last flag only and     ownership 4     181
                                  the port takes each beat's tag (release
                                  1.4)
``release_1_4_tag``               the port takes each beat's tag, the unit  ownership 4     181
                                  ends at its final beat
``release_1_4_end``               a unit ends at its last flag only, the    liveness  9     4,189
                                  first beat's tag kept
``release_1_4_framing_unchecked`` release 1.4's framing with the ownership  liveness  5     473
                                  assertions made true
================================= ========================================= ========= ===== ======

================================= =========================================================
Copy                              Shortest trace and first failure
================================= =========================================================
``release_1_1_rule``              Request 0 is issued on slot 0, its issue reaches the
                                  flags, and a foreign unit with the tag {1, 0} is dropped
                                  without ``PROTOCOL`` (protocol invariant).
``release_1_3_rule``              Request 0 is issued on slot 0, a foreign unit with the
                                  tag {0, 0} starts on slot 0 before the issue reaches the
                                  flags, its second beat carries the tag {1, 0}, a core
                                  reset marks slot 0 stale and clears ``PROTOCOL``, and
                                  the unit ends without ``PROTOCOL`` (protocol invariant).
``last_beat_class``               Request 0 is issued on slot 0, a foreign unit with the
                                  tag {0, 0} starts on slot 0, the issue reaches the
                                  flags, and the unit's second beat is written into slot 0
                                  (assertion "ownership: beat of no request written into
                                  a slot").
``stale_either_generation``       Request 0 is issued on slot 0 with the tag {0, 0}, its
                                  issue reaches the flags, a core reset marks slot 0
                                  stale, and a foreign unit with the tag {1, 0}, whose
                                  second beat carries another tag, is taken as request
                                  0's return and frees slot 0 while request 0 is in
                                  flight (invariant "ownership: a read holds its slot
                                  until its return ends").
``release_1_4_framing``           Request 0 is issued on slot 0 with the tag {0, 0}, its
                                  issue reaches the flags, its first beat is written,
                                  and its second beat, with the tag {1, 0}, is written
                                  into slot 0 (assertion "ownership: beat written outside
                                  its unit's first slot or with another tag").
``release_1_4_tag``               The same trace and failure.
``release_1_4_end``               Requests 0 and 1 are issued on slots 0 and 1 and reach
                                  the flags, request 0's return is abandoned after one
                                  beat, and request 1's three beats complete slot 0 in
                                  error at request 1's last flag. Slot 1 stays
                                  outstanding with nothing more to come (invariant
                                  "liveness: an outstanding slot has its read in flight or
                                  ends with the open unit"). This is the case of the
                                  interface's review that release 1.5 closes, with slot
                                  0 for slot 2 and slot 1 for slot 3.
``release_1_4_framing_unchecked`` Request 0 is issued on slot 0 and reaches the flags, its
                                  first two beats are written, and its final beat, with
                                  the tag {0, 1}, completes and frees slot 1, which holds
                                  no read. Slot 0 stays outstanding with nothing more to
                                  come (liveness invariant).
================================= =========================================================

The protocol check fails in the last state of the fourth copy's trace as
well. The copy with the stale test in place of its complement, which
release 1.3's ``make model-faults`` built, has no counterpart, because the
``PROTOCOL`` rule no longer reads the stale flag. Release 1.3's rule took its
place. The target was seen to fail on an edit that matched no line, on a copy
that passes (a changed comment), and on copies that fail the other check
than the one named for them.

Pipeline model
~~~~~~~~~~~~~~

``model/release_pipeline.m`` advances every register of the return write
path and of the release read-out by one core clock cycle in each step. The
inputs of a cycle are chosen freely: a read request issued or not, a return
beat or none (a new map unit starts only between map units), and
``release_ready``. The model holds the port register, the register that
keeps the first half of a 512-bit line, the line write register, the
protection write queue, the completion flags, the free-running phase
bit, the decision register, the reader, the address register, the macro
output, the read register and the output FIFO with its occupancy. The banks
and the protection macro are tables of the request that last wrote each line
and word.

Every map unit of the pipeline model is the own return of its slot's read,
from a correct backend and without core resets. Its class is the same at
every beat under release 1.3's rule and under the class held from the first
beat, so the model has no class register and was not changed for release
1.4. Such a unit also ends at its last flag, which is its final beat, so the
framing of release 1.5 leaves the model as it was. The occupant bit that tags each beat in the port register is read from
the slot at every beat, and it cannot change within a map unit, because a
slot is not issued again while its read is outstanding.

============================== ======================================================
Check                          Condition
============================== ======================================================
Beats                          Beats enter the output FIFO in release order, each
                               exactly once. No register of the write path, the
                               protection write queue or the FIFO overflows.
Read after write               A line or protection word is read only after the
                               return of the request being released has written it.
Bank phase                     Lines are written on write cycles and read on read
                               cycles only.
Ownership                      A slot in read-out is held by the decision register
                               or the reader, and its lines are not overwritten by
                               the slot's next request before they are read.
Order                          Releases follow issue order.
Bound                          With the head slot's last beat transferred at
                               ``rret_`` in cycle 0, no read-out in progress and
                               ``release_ready`` high throughout, the first beat is
                               transferred to the realigner in cycle 8 or earlier
                               (a cycle counter and an invariant).
Liveness                       From every state a state is reachable in which every
                               slot is free and the read-out is empty.
============================== ======================================================

Sizes and runs
~~~~~~~~~~~~~~

The figures are from ``make model`` on the development machine with four
verifier threads. Three runs gave the same state counts and took 43 to 47 s
for the message model, of which about half is the liveness property, and 3 s
for the pipeline model. ``make model-faults`` took 31 s for its eight copies.

=================== =============================================== ========= ==========
Model               Size                                            States    Time
=================== =============================================== ========= ==========
release_messages    3 slots, 1-bit generation, 6 requests,          1,554,137 43 to 47 s
                    3 core resets, 3 beats per return, one
                    foreign unit each for a live, a stale and a
                    free slot, one framing fault,
                    ``FOREIGN_WHOLE`` false
release_pipeline    3 slots, 2 protection beats and 4 data beats    63,972    3 s
                    per return (2 lines), output FIFO of 5 beats
=================== =============================================== ========= ==========

Release 1.4's message model, with 2 beats per return and no framing faults,
had 128,212 states. Its larger sizes were run once by hand and passed: 4
slots and 8 requests (640,791 states, 14 s), 3 beats per return (230,443
states, 3 s) and two foreign units of each kind (522,135 states, 7 s).
These runs were not repeated with the framing of release 1.5. Two changes of
the present model were run by hand with one thread and fail, and they are
counterexamples 7 and 8: two framing faults in a run (1,264 states), and a
foreign unit that starts while the port is inside a unit (5,208 states). The
pipeline model was run by hand with 4 slots (269,480 states, 12 s), with a
FIFO of 6 beats (71,880 states, 3 s) and, at 2 slots, with 6 data beats per
return (15,076 states, below 1 s), and passed. None of these runs is part of
``make model``.

Every check was seen to fail once on a changed copy of a model, run by hand
with one thread. The order, data and deadlock checks and the cover
statements were seen to fail on release 1.4's message model: the head
pointer kept across a core reset (order, 13 rules, 9,528 states), a written
beat that carries another request's data (data, 5 rules, 156 states), a
stale return that leaves its slot outstanding (a deadlock with the flag
invariant removed, 11 rules, 6,912 states), and no foreign units (the cover
statements). On the present model, a stale return that leaves its slot
outstanding fails the liveness bound (137 states, with two threads). With
that invariant taken out and the final rule always enabled, so that no
deadlock is reported, it fails the liveness property "buffer drains"
(1,793,829 states, 183 s, with four threads). The protocol, ownership and
liveness checks also fail on the copies of ``make model-faults``. Changes of
the pipeline model: a bound of 6 cycles (bound), line reads issued on either
phase (bank phase), no credits (FIFO overflow), the completion flag at the
second-to-last beat (read after write), the slot freed at the release
decision (ownership), and a reader that never finds room for a line read
(liveness).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Both models: 3 slots instead of 8, the error flag ``rret_error``, the
  ``hold`` input of the rate switch, the read contexts and everything after
  the realigner input.
* Message model: 3 beats per return instead of 130, a release as one step,
  the command unit as a request counter without descriptors, a bounded number
  of requests (6), core resets (3), foreign units (one of each kind) and
  framing faults (one in a run), and no timing. Slot numbers above the last
  slot, ``ERR_CLEAR`` and the ``DROPPED`` counter are not modelled.
* Message model: a return with an early last flag sends no more beats. A
  return that goes on after it is not modelled, because its remaining beats
  form a unit with exactly the read's tag, which the interface takes as that
  read's return once the slot holds a new read of the same tag, as it does
  for a stale slot. A beat with another tag takes the place of a return's
  beat, and an extra beat inserted into a return, which would shift the
  count, is not modelled.
* Message model: two framing faults in a run, and a foreign unit that starts
  while the port is inside a unit (``FOREIGN_IN_STEP`` true), are left out,
  because the interface's rule fails the liveness or the data check with
  them (counterexamples 7 and 8).
* Message model: beats of reads after the last request stand for the traffic
  that ends a unit left open by an abandoned return. Without them the model
  deadlocks when the last request's return is abandoned, and so does the
  design when no further read is issued.
* Message model: the power-on reset only at the start. A power-on reset
  inside a map unit, after which the rest of the unit is classed as a new
  one, is not modelled.
* Message model: no foreign unit carries exactly the tag of a stale slot's
  read, because the interface takes such a unit as that read's return. Run
  by hand with such a unit (one thread, 9 rules, 2,085 states, with the
  slot-holding, flag and protocol invariants and the backend's errors taken
  out), request 0 on slot 0 has the tag {0, 0}, a core reset leaves slot 0
  stale, the unit {0, 0} frees it, a second core reset brings the generation
  back to 0, request 1 takes slot 0 with the tag {0, 0}, and request 0's
  return is written into slot 0 as request 1's data.
* Message model: the end of a map unit and the first beat of the next one are
  separate steps. The design classes a first beat while the last beat of the
  unit before it is still in the port register, before the flags have taken
  that end, and takes the ending slot out of the lookup. Neither model checks
  that bypass.
* Pipeline model: malformed units. The timing of a completion at a final
  beat without a last flag, and of the same-edge lookup that takes the end at
  beat 129 and the first beat's slot, is not checked.
* Pipeline model: 4 data beats (2 lines) per return instead of 128 (64 lines),
  no core reset (its semantics are checked in the message model, the flush of
  the pipeline at a core reset is not checked), returns of a correct backend
  only, so no class register and no foreign unit, no distinction of the two
  banks (both follow one phase bit and at most one line is read or written in
  a cycle), an output FIFO of 5 beats, and no throughput check.

Decisions
~~~~~~~~~

The models fix the following rules, which the reorder buffer must follow.

* The outstanding and stale flags and the read generation of a slot are
  reset only by the power-on reset. An issue sets the outstanding flag and
  the read generation. The last beat of the slot's own return or of its stale
  return clears both flags, whether the return is written or dropped. The
  last beat of a foreign unit changes no flag.
* Each core reset sets the stale flag of every outstanding slot and of the
  slot whose issue has not yet reached its flag (when ``issue_valid`` passes a
  register). Without the second term, the read issued in the cycle before the
  core reset holds a slot that is not stale (counterexample 2).
* A map unit is classed once, at its first beat, from its tag and its slot's
  flags and read generation as they stood before that beat. A read whose
  issue reaches the flags at that beat or later does not count. The class is
  held to the last beat, across core resets and issues. Classing every beat
  as it arrives lets a foreign unit write the rest of its beats into a slot
  whose read was accepted during it (counterexample 5, and the copy of
  ``make model-faults`` that classes every beat).
* A core reset inside a slot's own return turns it into a dropped return that
  frees its slot. The beats already written are discarded with the slot's
  contents.
* A unit is the slot's own or its stale return only if its generation is the
  slot's read generation, not the generation in force. A stale slot takes
  only that generation. A stale slot that takes either generation is freed
  by a foreign unit while its read is in flight, and after a second core
  reset the read's return is written into the slot's next request
  (counterexample 6).
* A map unit ends at its last flag or at its final beat, whichever comes
  first, and keeps the slot and the whole tag of its first beat and its beat
  count to its end, across core resets. A unit that ends only at its last
  flag leaves an abandoned read's slot outstanding with nothing more to come
  (the copy ``release_1_4_end``), and a port that takes the tag of each beat
  writes a beat with another tag (the copy ``release_1_4_tag``).
* A beat is written only when the unit is the slot's own and the beat
  carries the first beat's tag. A malformed own unit completes its slot in
  error and frees it at its end, a malformed stale unit frees its slot, and a
  malformed foreign unit changes nothing. Every beat that shows a fault sets
  ``STATUS.PROTOCOL``.
* The generation toggles once per core reset, however long the reset is
  asserted. The head pointer and the issue counter restart at slot 0, and the
  command unit waits until slot 0 is free.
* ``STATUS.PROTOCOL`` is set by the last beat of a foreign unit and by a
  beat that shows a fault, by no other beat, and cleared by ``ERR_CLEAR`` and
  by the core reset. Release 1.3's rule, the last
  beat of a dropped unit whose slot is not stale, misses a foreign unit during
  which a core reset makes its slot stale (the copy with release 1.3's rule).
* The pipeline of the release is: port register (cycle 0), completion flag
  (1), release decision into the decision register (2), reader into the
  address register (3), protection macro read (4), read register (5), output
  FIFO (6) and transfer to the realigner (7). The first beat is a protection
  word, which does not wait for a read cycle, so the bound holds with one
  cycle to spare (a bound of 7 passes and 6 fails).
* A line read enters the address register only on a write cycle, so that it
  reaches the banks on a read cycle. A line waits for the next write cycle in
  one line register, and one register holds the first half of a line.
* The protection macro serves a pending read in every cycle. A protection
  return beat goes from the port register into a write queue of two words,
  the write register and one holding word, and the write register writes the
  macro in every cycle without a read. A beat enters the write register when
  that register is empty or is written in the same cycle, and otherwise the
  holding word. The holding word moves into the write register ahead of a new
  beat. The pipeline model follows this queue cycle by cycle and checks that
  it never overflows, that a protection word is read only after its write has
  reached the macro, and that the queue drains. Two words are enough because
  a return carries two protection beats followed by its data beats, and the
  release reads the protection macro in at most two consecutive cycles. With
  the write register alone, a return whose protection beats meet the
  release's two protection reads loses a beat (counterexample 3).
* The reader issues a read only when the FIFO occupancy after this cycle's
  transfer, the beats in the address, macro output and read registers and the
  beats of the new read fit in the FIFO.
* A slot becomes free when its last line read has entered the address
  register. The next request's return cannot reach the slot's lines before
  that read.

Throughput is not a property of the models. A changed copy of the pipeline
model that forbids a gap inside an uncontended release fails for every FIFO
depth from 3 to 6. When the reader's first line read falls on the wrong
phase, one cycle passes without a read after the two protection reads. Back
to back releases do not have this gap, and the workload run on the testbench
measures the rate.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample is the trace that the verifier printed for the changed
model, run with one thread so that the search is breadth-first and the trace
is a shortest one. Each one is described as a testbench scenario in
``tests/cases/``, except counterexample 6, and counterexamples 7 and 8, which
are directed cases of the testbench's errors run (``+test=errors +seed=5``).

Counterexample 1, generation bit alone (``FLAGS`` false in the message
model, where the flags are cleared by the core reset):

====== ================================ =========================================
Step   Event                            State after it
====== ================================ =========================================
1      request 0 issued on slot 0       tag {0, 0}, slot 0 owned by request 0
2      core reset                       generation 1, every slot free
3      core reset                       generation 0, every slot free
4      request 1 issued on slot 0       tag {0, 0}, slot 0 owned by request 1
5      issue of request 1 reaches flag  slot 0 outstanding, read generation 0
6      return beat of request 0         tag {0, 0} matches, beat written into
                                        slot 0: ownership assertion fails
====== ================================ =========================================

The stale data would then be released as the data of request 1. The fixed
model keeps slot 0 outstanding and stale, with read generation 0, from step 2
on, so request 1 waits until request 0 has returned and been dropped.
(Trace: the message model with ``FLAGS: false``, 492 states explored,
assertion "ownership: return written into another request's slot".)

Counterexample 2, stale flag without the issue in flight
(``STALE_AT_ISSUE`` false):

====== ================================ =========================================
Step   Event                            State after it
====== ================================ =========================================
1      request 0 issued on slot 0       tag {0, 0}, issue on its way to the flag
2      core reset                       generation 1, slot 0 not outstanding, so
                                        not stale
3      issue of request 0 reaches flag  slot 0 outstanding with read generation
                                        0 and not stale, although request 0 was
                                        issued before the core reset: the
                                        ownership invariant fails
====== ================================ =========================================

(Trace: the message model with ``STALE_AT_ISSUE: false``, 43 states
explored, invariant "ownership: a read holds its slot until its return
ends".) With that invariant taken out (run by hand, 100 states explored),
request 0's return matches the slot's read generation and is written into
slot 0, which no live request owns, and the assertion "ownership: return
written into another request's slot" fails in step 4.

Counterexample 3, a write queue of one word (``PI_HOLDING_WORD`` false in
the pipeline model):

====== ======================================================================
Cycle  Event
====== ======================================================================
0      last beat of slot 0 transferred at ``rret_``
1      completion flag of slot 0 set
2      release decision for slot 0, and protection beat 0 of slot 1's return
       transferred
3      slot 1's protection beat 0 enters the write register, the read of slot
       0's protection word 0 enters the read address register, and protection
       beat 1 is transferred
4      word 0 is read, so the write register waits and protection beat 1 has
       no place: assertion fails
====== ======================================================================

With the holding word, beat 1 waits there through the read of word 1 in
cycle 5, and the two words are written in cycles 6 and 7. (Trace: the
pipeline model with ``PI_HOLDING_WORD: false``, 444 states explored,
assertion "protection write queue overflow: return beat lost".)

Counterexamples 4 and 5 were found with release 1.3's rule, under which a
map unit was judged by its slot's flags beat by beat and set ``PROTOCOL`` by
its last beat alone. Both are closed by the class held from the first beat.
``make model`` runs with ``FOREIGN_WHOLE`` false and reaches both cases
(the cover statements of a core reset inside a foreign unit and of an issue
that reaches the flags of a foreign unit's slot), and passes. The traces below
are those of release 1.3's model.

Counterexample 4, a core reset inside a foreign unit for a live slot
(``FOREIGN_WHOLE`` false and no foreign unit for a free slot, release 1.3):

====== ================================ =========================================
Step   Event                            State after it
====== ================================ =========================================
1      request 0 issued on slot 0       tag {0, 0}
2      issue of request 0 reaches flag  slot 0 outstanding
3      first beat of a foreign unit     dropped, other generation for a live
       with the tag {1, 0}              slot
4      core reset                       generation 1, slot 0 stale,
                                        ``PROTOCOL`` clear
5      last beat of the foreign unit    dropped as a stale return without
                                        ``PROTOCOL``, and slot 0's flags are
                                        cleared while request 0 is in flight,
                                        so flag consistency fails
====== ================================ =========================================

Under release 1.4's rule the unit keeps its foreign class across the core
reset. Its last beat frees nothing and sets ``PROTOCOL``, and slot 0 stays
outstanding and stale until request 0's return arrives and is dropped.
(Trace of release 1.3's model: 49 states explored, invariant "outstanding
flag matches the backend".)

Counterexample 5, a read issued inside a foreign unit for a free slot
(``FOREIGN_WHOLE`` false and no foreign unit for a live slot, release 1.3):

====== ================================ =========================================
Step   Event                            State after it
====== ================================ =========================================
1      first beat of a foreign unit     dropped, slot 0 has no read outstanding
       with the tag {0, 0}
2      request 0 issued on slot 0       tag {0, 0}
3      issue of request 0 reaches flag  slot 0 outstanding
4      last beat of the foreign unit    the tag names the live request, so the
                                        beat is written into slot 0 and the
                                        assertion fails
====== ================================ =========================================

Under release 1.4's rule the unit keeps the foreign class that it took before
request 0 reached the flags. No beat is written, ``PROTOCOL`` is set, and
request 0 waits for its own return. The copy of ``make model-faults`` that
classes every beat as it arrives finds the same fault with request 0 issued
before the first beat and reaching the flags after it (4 rules, 145 states). (Trace of release 1.3's model: 84 states
explored, assertion "ownership: foreign return written into a slot".)

Counterexample 6, a stale slot that takes a unit of either generation (the
copy ``stale_either_generation`` of ``make model-faults``, with the
slot-holding, flag and protocol invariants and the backend's errors taken
out, run by hand):

====== ================================ =========================================
Step   Event                            State after it
====== ================================ =========================================
1      request 0 issued on slot 0       tag {0, 0}
2      issue of request 0 reaches flag  slot 0 outstanding, read generation 0
3      core reset                       generation 1, slot 0 stale
4      first beat of a foreign unit     taken as the stale return, because the
       with the tag {1, 0}              slot takes either generation
5      last beat of the foreign unit    dropped without ``PROTOCOL``, slot 0
                                        freed while request 0 is in flight
6      core reset                       generation 0
7      request 1 issued on slot 0       tag {0, 0}
8      issue of request 1 reaches flag  slot 0 outstanding, read generation 0
9      return beat of request 0         tag {0, 0} matches, beat written into
                                        slot 0: ownership assertion fails
====== ================================ =========================================

Request 0's data would then be released as request 1's. The model's rule
keeps slot 0 stale in step 5, because the unit's generation is not the
read's, and the unit sets ``PROTOCOL``.
(Trace: 2,086 states explored, assertion "ownership: return written into
another request's slot". The copy as ``make model-faults`` runs it stops
after step 5, with a beat of another tag inside the unit.)

Counterexamples 7 and 8 hold under the framing of release 1.5. They were
found by hand with one thread on changed copies of the message model, and
the model leaves both cases out.

Counterexample 7, two framing faults (``FRAMING_FAULTS: 2``):

====== ================================ =========================================
Step   Event                            State after it
====== ================================ =========================================
1      request 0 issued on slot 0, and  tag {0, 0}, slot 0 outstanding
       its issue reaches the flag
2      request 1 issued on slot 1, and  tag {0, 1}, slot 1 outstanding
       its issue reaches the flag
3      beat 0 of request 0              a unit opens as slot 0's own, the beat
                                        is written
4      request 0's return is abandoned  the unit stays open at beat 1
5      beat 0 of request 1 with the     beat 1 of the open unit, with another
       last flag, and no more beats     tag and an early last flag: the unit
                                        ends, slot 0 completes in error and is
                                        freed, ``PROTOCOL`` is set. Slot 1 stays
                                        outstanding with no beat to come: the
                                        liveness bound fails
====== ================================ =========================================

In the design, a read whose whole return falls inside the unit of an
abandoned read never has a first beat, so its slot stays outstanding, is
made stale by the next core reset and is freed only by the power-on reset.
The command unit stops when it reaches that slot. (Trace: 7 rules, 1,264
states explored, invariant "liveness: an outstanding slot has its read in
flight or ends with the open unit".)

Counterexample 8, a foreign unit that follows an abandoned return
(``FOREIGN_IN_STEP: false``):

====== ================================ =========================================
Step   Event                            State after it
====== ================================ =========================================
1      request 0 issued on slot 0, and  tag {0, 0}, slot 0 outstanding
       its issue reaches the flag
2      request 1 issued on slot 1       tag {0, 1}, issue on its way to the flag
3      beats 0 and 1 of request 0       a unit opens as slot 0's own, both beats
                                        are written
4      request 0's return is abandoned  the unit stays open at beat 2
5      first beat of a foreign unit     beat 2 of the open unit, with another
       with the tag {0, 1}, sent while  tag and without the last flag: the unit
       slot 1 has no read outstanding   ends, slot 0 completes in error
6      issue of request 1 reaches flag  slot 1 outstanding, read generation 0
7      second beat of the foreign unit  first beat of a new unit, classed as slot
                                        1's own, and written into slot 1: the
                                        ownership assertion fails
====== ================================ =========================================

(Trace: 9 rules, 5,208 states explored, assertion "ownership: beat of no
request written into a slot".) The backend's foreign unit is split by the
count, and its tail is classed as a new unit after a read has reached the
flags. With the ownership assertions, the slot-holding, liveness and
protocol invariants and the backend's errors taken out (18 rules, 189,543
states), the model releases wrong data without an error. Request 0's unit on
slot 0 is ended by the first beats of a foreign unit with the tag {1, 0}. A
core reset follows, request 1 takes slot 0 with the tag {1, 0}, and the
foreign unit's last beat completes slot 0 in error as request 1's return and
frees it while request 1 is in flight. Two more core resets bring the
generation back to 1 and clear ``PROTOCOL``, request 2 takes slot 0 with the
tag {1, 0}, and request 1's correct return is written as request 2's data
and completes slot 0 without error (assertion "data: released slot holds
another request's data").
