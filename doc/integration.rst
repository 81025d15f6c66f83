Integration notes
=================

Heliotrope-SCE is delivered as one hard block, ``heliotrope_sce``, for the
strip between the FTL to the north and the flash backend to the south. This
page gives what chip integration needs beyond the Heliotrope-SCE interface:
the views, the pins, the clocks and modes, the obligations of the neighbors
and the budgets that the block leaves to the chip.

Views
-----

``make handoff`` builds the hand-off views from the routed database into
``build/handoff``.

=================== =============================================================
View                Content
=================== =============================================================
GDS                 the merged layout, kit cells included
LEF                 abstract of the block, with its pins and obstructions
Liberty             timing models of FULL and LOW at the slow and fast corners,
                    one session each
netlist             the final Verilog netlist, scan chains stitched
SPEF                parasitics of the routed block at each corner
SDC                 the constraints of FULL, LOW and SHIFT
pin order           ``handoff/pin_order.txt``, generated from the routed DEF
reports             setup, hold, slew, capacitance and period reports of every
                    mode at SS, TT and FF, the static drop of each rail, the
                    clock tree report and the verdict with all figures, from the
                    last whole sign-off run in ``build/signoff``
=================== =============================================================

The timing models of FULL are timed against ``clk_a`` and those of LOW against
``clk_b``. SHIFT has no timing model. The models carry the constraints' 5%
derates and the 10% on the macros, so a chip that derates the block's cells
again counts them twice. The model writer leaves out exceptions that end at
inner pins, so the crossing bounds are not in the models. The mode constraints
take the port budgets from the mean clock arrival with the helper
``at_mean_arrival`` of the sign-off command (``/opt/signoff/sdc.tcl``), which
a tool that reads them must also read.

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

The exact order and position of every pin is in ``handoff/pin_order.txt``.
The supply pins are the M9 straps of ``VDD`` and ``VSS``, which run north-south
over the whole block. Signal routing uses M1 to M7 only, so the chip may route
over the block on M8 and M9 between its straps.

Clocks and modes
----------------

``clk_a`` and ``clk_b`` come from two PLLs and are asynchronous to each other
and to ``pclk``. The block selects one of them at its clock root, so the
neighbors must run on the same PLL output that the block has selected. Each
mode has its own constraint file.

======= ============================== ===========================================
Mode    Constraints                    Use
======= ============================== ===========================================
FULL    heliotrope_sce_full.sdc        ``clk_a`` at 1.2 GHz drives the core
LOW     heliotrope_sce_low.sdc         ``clk_b`` at 800 MHz drives the core
SHIFT   heliotrope_sce_shift.sdc       ``scan_clk`` at 100 MHz shifts every chain
======= ============================== ===========================================

Port delays count from the mean clock arrival at the block's port registers.
The block's insertion delay from its clock pins is at most 350 ps in FULL and
LOW. The neighbors are balanced to the same insertion delay, so that the
input and output delays of the block's constraints (40% of the period on the
south edge, 45% on the north edge, 2 ns on APB) hold at the chip level.

Resets and rate switch
----------------------

The power-on reset is ``rst_n`` and ``presetn`` low together. ``presetn`` is
asserted and released synchronously to ``pclk``, as the APB3 reset is.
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
* The backend returns each accepted read request exactly once, whole, with
  its beats contiguous, and also across a core reset.
* The backend abandons an unfinished program unit when it sees
  ``prog_first``.

Power and drop
--------------

The static drop within the block is limited to 3% of each rail, with the
macro powers of the specification, which are estimates. The chip's grid
feeds the block at its M9 straps, and the drop of the chip's own grid adds
to the block's, so the chip must budget its own share of the supply so that
both together stay within the chip's limit.

Scan
----

SHIFT is entered with the ports idle by raising ``scan_mode``, which stops
``clk_a``, ``clk_b`` and ``pclk`` at the clock roots and gives every flop to
``scan_clk``. ``scan_en`` high shifts the 16 chains between ``scan_in[i]``
and ``scan_out[i]``. The chain members and their order are in the scan
report of the flow, and the Heliotrope-SCE scan description gives the shift
rule. ``scan_out`` is held low while ``scan_mode`` is low, so the hand-off
constraints of FULL and LOW give it no output delay.
