Macro clocks against their write registers
==========================================

The fakeram views hold 50 ps at every input, so a macro clocked with or after
the registers that write it lacks hold at FF on almost every input. In release
1.0 the macro clock chain, two buffers hung one level above the registers'
leaf nets, put most macros within a few ps of their write registers at FF, and
some of the packer's up to 17 ps after them. Before repair, 1,404 macro inputs
were under the tree step's 10 ps margin at FF, 16.7 ns short in all, and the
macro inputs took 2,977 of the 5,706 hold buffers of the layout.

Method
------

``make macro-clock`` runs ``scripts/macro_clock_balance.tcl`` twice. On the
tree step's database, with the hold cells taken out and placement estimates,
it gives for each macro in FULL and LOW at FF and SS the clock arrival at the
macro's clock pin, the arrivals at the registers that write it (found back
from its data, address and enable pins through the logic between), the worst
hold slack of its inputs and the inputs under the margin. On the routed
block, with the final extraction, it gives the worst setup slack of the read
paths (from the macro) and of the write paths (into it) at SS, and the hold
cells on the nets into the macro, found back from its pins through hold cells
as far as the first logic or register. A cell on a net that the two macros of
a pair share counts for both.

The balance before repair, release 1.0 (FULL at FF, placement estimates), and
the routed figures at SS:

=========================== ======================= =============================
Figure                      Release 1.0             Finding
=========================== ======================= =============================
clock - earliest writer     -5.6 to +17.2 ps        packer pairs 1 and 2, packer
                                                    PI 14 to 17 ps late
worst input hold, no cells  -25.9 ps                packer pair 2
inputs under 10 ps          1,404, 16.7 ns short    all 20 macros but the reorder
                                                    PI macro
write setup, routed         124.7 ps and more       packer PI macro
read setup, routed          135.8 ps and more       reorder PI macro
=========================== ======================= =============================

Every write path had 125 ps of setup or more, so the macro clocks could move
earlier by tens of ps without a setup loss that matters, and every read path
gains what the write path loses.

Fix
---

``flow/cts.tcl`` measures, after the macros are hung on the tree, each
macro's earliest write register at FF and sets its target 22 ps before it.
A macro still later than its target has its chain moved one level up the tree:
the upper buffer's input goes to the net ahead of its tap's driver, and the
buffer moves beside that driver. The rule runs in passes, a level a pass,
because the chains that join a tap slow it, and stops when no chain moves. A
move is taken back, and that macro keeps its tap, if the macro would then
arrive at SS more than 60 ps before the latest register of the tree, so that
the skew limit of 80 ps holds with the macro clock pins counted and 20 ps
left for routing, or if the move gains less than 3 ps at FF, where the longer
wire to the higher tap eats the level.

The clock report counts every macro clock pin among the sinks of the tree,
so its skew is the spread over registers and macros together. Sign-off's
port budgets and its port-register spread leave the macros out, as its
helper does.

Results
-------

The rule moved seven chains in its first pass and five in its second (the
packer pairs 1 to 3 and the packer PI macro); every other move was taken back
at the floor of 250.4 ps at SS, 60 ps before the latest register at 310.4 ps.
The reorder and command macros could not move: one level is about 30 ps at
SS, which would put them before the floor. Figures of the trial build of
commit a9cfb3b, which is the release layout, against release 1.0; "cells" is
the count on the routed block, "setup" the routed worst slack in FULL at SS:

================ ================== ================ ============ ================ ================
Macro            Clock - writer, FF Hold, no cells   Cells        Read setup       Write setup
================ ================== ================ ============ ================ ================
command high     +3.6 / +3.7        -6.5 / -6.5      2 / 58       484.9 / 484.0    197.9 / 190.6
command low      +2.7 / +2.8        -3.6 / -3.7      35 / 67      486.0 / 485.5    196.8 / 189.5
packer 0.0       -1.2 / -1.1        -9.1 / -8.8      18 / 59      289.8 / 300.1    437.6 / 438.7
packer 0.1       -0.4 / -0.3        -9.5 / -9.3      19 / 58      280.3 / 290.6    438.4 / 440.5
packer 1.0       +15.6 / +2.9       -21.1 / -7.6     18 / 26      225.6 / 247.4    405.0 / 426.5
packer 1.1       +15.8 / +2.9       -21.5 / -7.8     19 / 24      216.9 / 239.0    404.4 / 427.2
packer 2.0       +17.2 / +5.6       -25.9 / -13.8    22 / 39      229.4 / 263.6    412.3 / 410.2
packer 2.1       +16.2 / +3.9       -24.4 / -11.6    20 / 40      223.2 / 256.7    409.9 / 409.5
packer 3.0       +6.8 / -6.2        -16.3 / -2.4     8 / 25       259.9 / 307.0    418.9 / 405.9
packer 3.1       +7.3 / -7.1        -16.7 / -1.2     13 / 26      250.0 / 311.3    419.9 / 405.7
packer PI        +14.3 / -7.1       -24.1 / +9.4     940 / 2      393.3 / 454.6    124.7 / 223.9
reorder 0.0      -1.1 / -0.9        +2.5 / +2.9      15 / 38      380.5 / 363.9    467.2 / 436.6
reorder 0.1      -0.6 / -0.4        +2.1 / +2.1      17 / 39      378.9 / 362.4    466.4 / 437.5
reorder 1.0      -5.6 / -5.9        +5.5 / +5.3      7 / 5        359.0 / 328.9    446.7 / 455.2
reorder 1.1      -5.6 / -5.9        +6.2 / +6.2      8 / 4        358.3 / 328.4    446.7 / 455.2
reorder 2.0      +0.8 / +0.8        -4.0 / -4.1      12 / 3       400.4 / 387.2    414.7 / 423.3
reorder 2.1      +1.7 / +1.7        -4.5 / -4.6      13 / 3       397.8 / 384.3    416.0 / 423.6
reorder 3.0      -3.0 / -2.6        +1.3 / +1.0      25 / 9       398.3 / 396.4    403.7 / 417.3
reorder 3.1      -3.9 / -3.5        +2.8 / +2.5      19 / 9       399.3 / 397.1    401.5 / 415.5
reorder PI       +4.3 / +4.1        +11.7 / +12.0    55 / 14      135.8 / 130.1    261.2 / 259.7
================ ================== ================ ============ ================ ================

Each cell gives release 1.0, then release 1.1. Over all macros:

=================================== =================== ===================
Figure                              Release 1.0         Release 1.1
=================================== =================== ===================
inputs under the tree step's margin 1,404 (10 ps)       527 (8 ps)
delay lacking at those inputs       16.7 ns             3.3 ns
hold cells on macro input nets      1,239               435
worst read setup, FULL at SS        135.8 ps            130.1 ps
worst write setup, FULL at SS       124.7 ps            189.5 ps
skew with the macros, FULL at SS    39.3 ps             51.2 ps
=================================== =================== ===================

The cells column also follows the hold cells' new sizes and the repair's
choice of where to put them. Release 1.0 buffered the packer PI macro's 256
write-data inputs with chains of up to seven BUFx2 (940 cells); its clock
now leads its writers and the macro needs two. The command tables gained
cells that release 1.0 had put ahead of the logic in front of them, where the
walk from the pins does not reach. The macros' share of all hold cells by the
path that each serves is in runs/hold_cells_01.rst.

Not checked
-----------

- The hold slack without cells is an estimate on placement, and the target
  of 22 ps was not reached for any macro. The moved chains ended 3 to 7 ps
  before or after their earliest writer, because the chains that share the
  higher taps slow them, and the reorder and command macros did not move.
- A finer step than one tree level (a chain of one buffer, or a tap between
  levels) was not tried. It would let the reorder and command macros lead
  their writers within the floor.
- The read paths are timed with the fakeram's typical view and sign-off's
  10% derate, so the read and write setup figures are estimates.
