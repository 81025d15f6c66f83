# core and APB clocks of the mode
switch $sce_mode {
  FULL {
    set core_clock clk_a
    set apb_clock pclk
  }
  LOW {
    set core_clock clk_b
    set apb_clock pclk
  }
  SHIFT {
    set core_clock scan_clk
    set apb_clock scan_clk
  }
}
set core_period [get_property [get_clocks $core_clock] period]

# port groups
set north_inputs [get_ports {cmd_valid cmd_first cmd_data[*] rreq_ready mupd_ready}]
set north_outputs [get_ports {cmd_ready rreq_valid rreq_data[*] mupd_valid mupd_data[*]}]
set south_inputs [get_ports {rret_valid rret_data[*] rret_tag[*] rret_last rret_error prog_ready}]
set south_outputs [get_ports {rret_ready prog_valid prog_data[*] prog_first prog_last}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set static_inputs [get_ports {rst_n scan_mode}]

# neighbors' drivers and loads, loads in fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]
set apb [at_mean_arrival $apb_clock]

# budgets in picoseconds, rounded up to the femtosecond
proc budget {share period} {
  expr {ceil($share * $period * 1000.0) / 1000.0}
}

if {$sce_mode eq "SHIFT"} {
  # every port at 4 ns of scan_clk
  set shift_inputs [concat $north_inputs $south_inputs $apb_inputs [get_ports {scan_en scan_in[*]}]]
  set shift_outputs [concat $north_outputs $south_outputs $apb_outputs [get_ports {scan_out[*]}]]
  set_input_delay {*}$core -max 4000 $shift_inputs
  set_input_delay {*}$core -min 0 $shift_inputs
  set_output_delay {*}$core -max 4000 $shift_outputs
  set_output_delay {*}$core -min 0 $shift_outputs

  # the tester holds presetn still in SHIFT
  set static_inputs [concat $static_inputs [get_ports presetn]]
} else {
  # north edge, 45% of the core period in both grades
  set north_share 0.45
  set_input_delay {*}$core -max [budget $north_share $core_period] $north_inputs
  set_input_delay {*}$core -min 0 $north_inputs
  set_output_delay {*}$core -max [budget $north_share $core_period] $north_outputs
  set_output_delay {*}$core -min 0 $north_outputs

  # south edge, 40% of the core period in both grades
  set south_share 0.40
  set_input_delay {*}$core -max [budget $south_share $core_period] $south_inputs
  set_input_delay {*}$core -min 0 $south_inputs
  set_output_delay {*}$core -max [budget $south_share $core_period] $south_outputs
  set_output_delay {*}$core -min 0 $south_outputs

  # apb, 2 ns of pclk
  set_input_delay {*}$apb -max 2000 $apb_inputs
  set_input_delay {*}$apb -min 0 $apb_inputs
  set_output_delay {*}$apb -max 2000 $apb_outputs
  set_output_delay {*}$apb -min 0 $apb_outputs

  # presetn is the APB registers' synchronous reset, sampled on pclk, so it has the APB budget and a hold check
  set_input_delay {*}$apb -max 2000 [get_ports presetn]
  set_input_delay {*}$apb -min 0 [get_ports presetn]

  # With rst_n low, presetn also forms the power-on reset, which sets the reset synchronizers asynchronously
  # and is released through their two stages. That path alone is bounded like rst_n's and has no hold check.
  # Its arrival counts from the pclk edge with the 2 ns of the port, so the bound is one core period beyond it.
  set power_on_pins [all_registers -async_pins]
  set_max_delay [expr {2000 + $core_period}] -ignore_clock_latency -from [get_ports presetn] -to $power_on_pins
  set_false_path -hold -from [get_ports presetn] -to $power_on_pins

  # scan ports outside SHIFT
  set static_inputs [concat $static_inputs [get_ports {scan_en scan_in[*]}]]

  # scan_mode is low in FULL and LOW, and each stitched chain reaches scan_out through an AND with it, so
  # scan_out is constant and has no budget here. The low level is held at those AND inputs alone, because
  # held at the port it would hold the pclk root gate's enable at 1, which passes no edge in static timing.
  # The gates exist once the chains are stitched.
  set scan_out_gate_pins [get_pins -quiet scan_out_gate_*/B]
  if {[llength $scan_out_gate_pins] > 0} {
    set_case_analysis 0 $scan_out_gate_pins
  }
}

# static and asynchronous inputs
set_input_delay -clock $core_clock 0 $static_inputs
# rst_n asserts asynchronously into the reset synchronizers, and the test controls hold still in each mode, so
# their paths are bounded to one core period and have no hold check
set_max_delay $core_period -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs
