First placement of the full RTL
===============================

Run
---

``make flow-place ci-place flow-equiv`` on the full RTL, all five units with
their 20 macros, through synthesis, floorplan, scan flop swap, power grid,
global placement, repair and detailed placement. Slow corner (SS) with the
constraints' 5% derates and 10% on the macros, ideal clocks. FULL and LOW are
read as two modes of one session, each timed in its own scene, and repaired
together.

The RTL changed between runs while the units were finished. The table gives
the last run; an earlier one, before the realigner's rework, had 33,316
synthesized cells and 14,626 registers, 53.3% starting utilization and a FULL
WNS of +25.4 ps.

Results
-------

===================================== =======================================
Figure                                Value
===================================== =======================================
synthesized cells                     30,211, of them 12,096 registers
synthesized cell area                 5,278.8 um2, macros 26,306.2 um2
die, core                             501.390 x 125.280 um, 497.070 x 120.960 um
starting utilization                  53.0% (cells, taps and macros over the core)
scan flops                            12,081 swapped; 2 clk_a synchronizer flops
                                      and 13 flops with asynchronous reset kept
placed standard cells                 36,049, with 9,717 taps and 20 macros
placed utilization                    55.4%
threshold mix of placed cells         RVT 87.0%, LVT 5.5%, SLVT 7.5%
global placement                      overflow 0.100, HPWL 606,195 um
FULL setup, SS                        WNS +36.8 ps, TNS 0
LOW setup, SS                         WNS +253.0 ps, TNS 0
hold, SS, ideal clocks                WNS +5.9 ps
slew, capacitance and fanout          no violation
equivalence with the RTL              equivalent, placed netlist, scan_en at 0
===================================== =======================================

The worst paths in both modes start at the rreq_ready port and end at the
command unit's output context register (``u_command.u_output.port_context``),
whose enables the ready input drives through a tree of about 130 loads:

.. code-block:: text

   u_command.u_output.port_context[52]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  773.3  736.5   36.8 (MET)
   u_command.u_output.port_context[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  773.7  736.4   37.2 (MET)
   u_command.u_output.port_context[37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  773.2  735.9   37.2 (MET)

Of the 458 ps that the north budget leaves inside, the port and its buffer
tree take 330 ps. In the earlier run the worst path was the packer's output
select, from ``u_packer.u_output.read_pointer[0]`` to
``u_packer.u_output.prog_data[206]`` (+25.4 ps). scan_en reaches the last scan
flop 594 ps after the port (slack 150 ps against its bound of one core period).

The floorplan check passes at the floorplan and on the placed block (outline
4.002:1, macro row and order, orientation, nine pin channels of 8.0 um, the
clock gap of 30.0 um, no cell within 1 um of a macro, pin sides, pin and
routing layers). ``ci-place`` reports no fault in FULL, LOW and SHIFT.

An earlier placement removed the input buffer of rreq_ready in timing repair
and put an AND2x4 on the port. The port buffers are now ``set_dont_touch`` once
inserted, and every switching input and output has a buffer.

The equivalence check holds an x of the reference as free to take any value,
because the RTL's priority selects leave their default open (the reference
has x constants in multiplexers of ``u_reorder`` and ``u_control``).

Not yet judged
--------------

The clock tree is not built, so skew, insertion delay, port skew and the real
hold picture are open, and hold at the fast corner has not been timed. The
margin in FULL (+36.8 ps) is small against what the tree and routed wires
usually cost; the ready inputs that fan out into wide registers are the first
paths to watch. Global routing has not run, so congestion at the mouths of the
pin channels is unknown. Scan chains are not stitched.
