The flow's own checks on bad inputs
===================================

Each of the project's layout checks was run on inputs made wrong on purpose,
in a scratch copy, to see it fail. The databases came from the global and
detailed placements of the full RTL.

check_design (``make ci-place``)
--------------------------------

================================================= ====== =================================================================
Bad input                                          Exit   Report line
================================================= ====== =================================================================
root gate name misspelt (``u_gate_bb``)            1      ``FAIL constraints FULL: [WARNING STA-0363] pin 'u_control.u_clock_root.u_gate_bb.u_cell/ENA' not found``
                                                          and ``FAIL check_setup FULL: ... 10135 register/latch pins with multiple clocks``
output delay of mupd_data left out                 1      ``FAIL check_setup FULL: Warning: There are 96 output ports missing set_output_delay.``
macro moved onto its neighbour                     1      ``FAIL macro u_packer.pairs\[0\].halves\[0\].u_data.u_macro: overlaps u_packer.pairs\[0\].halves\[1\].u_data.u_macro``
macro moved past the core                          1      ``FAIL macro u_packer.pairs\[0\].halves\[0\].u_data.u_macro: outside the core``
one cell's VDD pin disconnected                    1      ``FAIL supply: _26030_/VDD unconnected``, ``FAIL supply: VDD grid: PSM-0069``
================================================= ====== =================================================================

On the unchanged inputs the check ends with 0 and ``0 faults: constraints of
FULL, LOW and SHIFT, 20 macros, supplies of 37090 instances``.

Its first run on the placeholder floorplan found two faults of the flow
itself: the macros were lifted 0.03 um past the core, because ``place_macro``
puts the pins on tracks (the floorplan now lowers a macro by one M4 pitch until
it fits), and scan_clk had no input delay in FULL and LOW, which the record
of the first early sign-off run describes.

check_floorplan (``make flow-check``)
-------------------------------------

================================================= ====== =================================================================
Bad input                                          Exit   Report lines
================================================= ====== =================================================================
one reorder macro turned back to R0                1      ``FAIL macro_orientation: 19 of 20 macros flipped so that their clock pins face south``,
                                                          ``FAIL pin_channels: 8 pairs facing each other across channels of 8.0 um``
floorplan with a placeholder realigner             1      ``FAIL utilization: 51.2% at the floorplan, 53% planned``
pin regions running past the die's middle          1      ``FAIL pins rret_*: 265 pins on the bottom edge (reorder), 3 elsewhere: rret_error rret_last rret_ready``
================================================= ====== =================================================================

The last one was a fault of the flow: the pin regions of the FTL's west half
and of the reorder buffer followed the reorder row, which ends 6 um east of
the die's middle. The regions now stop at the middle.

clock_report (``make flow-clock``)
----------------------------------

Run on the routed block of the scratch build, with its extracted parasitics,
once with the specification's limits and once with the insertion limit
tightened to 300 ps through ``FLOW_CLOCK_LIMITS``:

================================================= ====== =================================================================
Input                                              Exit   Report line
================================================= ====== =================================================================
limits of the specification                        0      ``PASS FULL insertion 333.1 ps, limit 350 ps: latest arrival, ...``
insertion limit tightened to 300 ps                1      ``FAIL FULL insertion 333.1 ps, limit 300 ps: latest arrival, ...``
                                                          and the same for LOW (330.6 ps)
================================================= ====== =================================================================

On the current RTL the report after the clock tree fails on its own: LOW's
insertion delay reads 350.6 ps on placement estimates (the record of the
first route).

scan_out checks of the stitch and the testbench
-----------------------------------------------

========================================================== ====== =================================================================
Bad input                                                  Exit   Report line
========================================================== ====== =================================================================
stitch with each gate's ``scan_mode`` input on the chain    1      ``scan: scan_out[0] is not driven through its buffer and gate by scan_mode``
end (scratch copy of the stitch script)
gate-level bench on the ungated netlist of                  1      ``ERROR 77.917 ns cycle 0: scan_out is b4f3 outside scan mode``,
``route_full_02`` (sign-off's gatesim group)                       and all 10 runs of the final netlist fail
========================================================== ====== =================================================================

The stitch check ran on the global placement of ``route_full_03``, and the
bench at commit 1e68fd8 with ``-D layout`` pointing at the second route's
build.

Hand-off reports (``make handoff``)
-----------------------------------

=========================================================== ====== =================================================================
Bad input                                                   Exit   Report line
=========================================================== ====== =================================================================
sign-off folder of a ``--only bench`` run                   1      ``handoff_reports: the run in ... is PARTIAL, not a whole run``
no sign-off folder                                          1      ``handoff_reports: no sign-off run in /nonexistent; run make signoff first``
=========================================================== ====== =================================================================

Core reset closure (testbench)
------------------------------

The testbench checks that every port is closed at each core clock edge that
comes two edges after an edge with ``rst_n`` low. On a scratch copy whose
reset synchronizers keep their first stage unchanged while the power-on
reset is asserted, every one of the 10 RTL runs fails with ``port open at a
core clock edge two edges after rst_n was low: cmd_ready 1 ... rret_ready 1``
at cycle 28. The unchanged design passes all 10 runs.

Unclocked spare flops (constraint check of CI)
----------------------------------------------

The flow's constraint check accepts unclocked clock pins only where they
belong to spare flops. A scratch copy of the check whose pattern matched no
spare flop was run on the globally placed block of commit a13e442. It exited 1
with 144 faults, ``check_setup FULL:   spare_command_0_flop_0/CLK`` the first
of them (48 pins in each of the three modes). The unchanged check passes with
a note of 48 spare clock pins in each mode.

presetn on pclk (CI and hand-off checks)
----------------------------------------

In FULL and LOW ``presetn`` is sampled on ``pclk`` (Heliotrope-SCE interface,
Resets). Three checks hold it to the APB budget: ``make presetn-check`` in CI
on the FULL and LOW mode files of both grades, ``make handoff-check-sdc`` on
the hand-off constraints and ``make handoff-check-models`` on the timing
models. Each was run on release 1.5's inputs, in which ``presetn`` is a static
input on the core clock, bounded to one core period and without a hold check.

========================================== ====== =================================================================
Bad input                                  Exit   Report lines
========================================== ====== =================================================================
release 1.5's constraints, on the          1      ``FAIL heliotrope_sce_full setup of presetn at u_control.u_apb_registers.done$_SDFFE_PP0P_/D: bounded by a path delay exception, not by a pclk edge (43 of 43 register inputs)``
synthesized netlist                               and ``FAIL heliotrope_sce_full hold of presetn at ...: no hold path (43 of 43 register inputs)``, the same in the other three mode files
release 1.5's hand-off constraints,        1      ``FAIL presetn: -max input delay 0 ps on clk_a, 2000 ps on pclk expected`` (clk_b in LOW), the same for ``-min``,
FULL and LOW of both grades at SS and FF          ``FAIL presetn: excepted beyond asynchronous pins by set_false_path -hold -from [get_ports {rst_n presetn scan_mode scan_en scan_in[*]}]``
                                                  and the same for its ``set_max_delay``
release 1.5's timing models, all eight     1      ``check_models: presetn has no setup and no hold arc on the rising edge of pclk``
========================================== ====== =================================================================

On the constraints now in the tree ``make presetn-check`` ends with 0 and
``PASS presetn: timed on pclk in FULL and LOW of both grades``. Each mode file
has setup checks from 2000 ps after a ``pclk`` edge to the next edge and hold
checks with no input delay at the same edge, at 43 register inputs of the
synthesized netlist and 86 of the globally placed block, whose scan flops
take the reset at D and SI alike. Only the paths into the 10 asynchronous
pins that ``presetn`` reaches are excepted. Scratch copies of the constraints
made it fail at one register with a multicycle path or a hold false path to
that register, and at all 43 with a second input delay on the core clock,
whose paths the crossing bound takes.

The hand-off checks read the hand-off netlist and parasitics, which the next
hand-off builds. The SDC check was therefore run on the netlist of the scan
stitch with parasitics that hold no wire. On that netlist the hand-off
constraint step wrote files at SS from the current mode files, and they pass
the ``presetn`` rules and the whole SDC check in FULL and LOW of both grades.
Their copies for the timing models keep the ``-to`` pins of the false path
that replaces the bound of ``presetn`` into the asynchronous pins. The models
check judges the arcs before it reads the flat figures. A scratch model with
the ``pclk`` arcs of ``apb_psel`` given to ``presetn`` passed that step, and
one with the hold arc alone failed with ``presetn has no setup arc on the
rising edge of pclk``. The passing case of the models check waits for the
models built from the new constraints after the layout, so it has not been
run.

Checks of this closure
----------------------

Each of these checks was seen to fail on a bad input. The run records give
the inputs and the messages.

=================================== ========================================================== ======================
Check                               Bad inputs                                                 Record
=================================== ========================================================== ======================
``scripts/hold_buffers.tcl``        a missing database, a missing list of earlier buffers, no  ``hold_causes_01``
                                    margin set
``make correlate``                  a missing SPEF, a path list line with a slack that is no   ``correlation_01``
                                    number, a truncated path report, no sign-off run
``make handoff-check-sdc``          the hand-off SDC that sourced the helper, a misspelled     ``handoff_checks_01``
                                    port, an unknown command
``make handoff-check-models``       a missing model, a model with a port renamed               ``handoff_checks_01``
``make handoff-check-pins``         a DEF with one pin moved                                   ``handoff_repeat_01``
``make handoff-check-manifest``     an edited SDC view, a GDS written with dates               ``handoff_repeat_01``
``flow/eco_metal.tcl``              a cell moved after routing, a new net's wire removed,      ``eco_metal_01``
                                    four faulty change files
``make hold-estimate-error``        a missing extraction, the extraction of the block before   ``hold_margins_01``
                                    the hold ECO
=================================== ========================================================== ======================
