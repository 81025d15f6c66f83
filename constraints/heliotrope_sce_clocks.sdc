# the flow sources this file again behind the clock tree, with clock_tree_built at 1
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clock root cells
set root_gate_a u_control.u_clock_root.u_gate_a.u_cell
set root_gate_b u_control.u_clock_root.u_gate_b.u_cell
set root_gate_scan u_control.u_clock_root.u_gate_scan.u_cell
set apb_gate_pclk u_control.u_clock_root.u_gate_pclk.u_cell
set apb_gate_scan u_control.u_clock_root.u_gate_apb_scan.u_cell

# speed grades: PLL A's period and its setup uncertainty in ps, 3% rounded up; the 1.3 GHz grade runs PLL A
# at 1.3 GHz in every mode
switch $sce_grade {
  1200 {
    set clk_a_period 833.334
    set clk_a_setup_uncertainty 25
  }
  1300 {
    set clk_a_period 769.231
    set clk_a_setup_uncertainty 24
  }
  default {
    error "unknown speed grade $sce_grade"
  }
}

# clk_a, PLL A; times in ps
create_clock -name clk_a -period $clk_a_period [get_ports clk_a]
set_clock_uncertainty -setup $clk_a_setup_uncertainty [get_clocks clk_a]
set_clock_uncertainty -hold 8 [get_clocks clk_a]

# clk_b, PLL B
create_clock -name clk_b -period 1250 [get_ports clk_b]
set_clock_uncertainty -setup 38 [get_clocks clk_b]
set_clock_uncertainty -hold 8 [get_clocks clk_b]

# pclk, APB
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan_clk, defined in SHIFT only
if {$sce_mode eq "SHIFT"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
} else {
  # the tester holds scan_clk low outside SHIFT
  set_case_analysis 0 [get_ports scan_clk]
}

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode selection at the core root
# each mode holds the enables of the root gates that it does not use at 0; scan_mode and scan_en stay free,
# because a gate whose enable is held at 1 passes no clock edge in static timing
switch $sce_mode {
  FULL {
    set closed_gates [list $root_gate_b $root_gate_scan $apb_gate_scan]
  }
  LOW {
    set closed_gates [list $root_gate_a $root_gate_scan $apb_gate_scan]
  }
  SHIFT {
    set closed_gates [list $root_gate_a $root_gate_b $apb_gate_pclk]
  }
}
foreach gate $closed_gates {
  # the unused root clock of the mode is stopped at its gate
  set_case_analysis 0 [get_pins $gate/ENA]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views are typical only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]

# crossings
# the core and APB clocks meet the root's enable synchronizers on clk_a and clk_b, and each other through the
# register handshake; these are the pairs with paths in each mode
switch $sce_mode {
  FULL {
    set crossings {{clk_a clk_b} {clk_b clk_a} {clk_a pclk} {pclk clk_a} {clk_b pclk}}
  }
  LOW {
    set crossings {{clk_b clk_a} {clk_a clk_b} {clk_b pclk} {pclk clk_b} {clk_a pclk}}
  }
  SHIFT {
    set crossings {{scan_clk clk_a} {scan_clk clk_b} {clk_a clk_b} {clk_b clk_a} {clk_a scan_clk} {clk_b scan_clk}}
  }
}
foreach pair $crossings {
  lassign $pair launch capture
  set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
  # the clocks are asynchronous and every path between them enters a synchronizer or the register handshake,
  # so it is bounded by the shorter period and has no hold check; with clk_a at 1.3 GHz the bounds of its pairs
  # tighten to 769.231 ps
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
