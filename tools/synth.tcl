set_thread_count $env(THREADS)

# slow corner, macros last
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}
foreach library $env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}

# flops stay RVT with an inverted output, so that each has a scan twin; scan flops come from the layout's
# swap, and clock gates only from the wrappers
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHL* DLL* DFFLQ* DFFHQx4*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
}

# write_timing_model drops the full adder's arc from its carry output to its sum output, so a port path
# through one reads up to 15 ps optimistic in the timing models
set_dont_use {FAx1_ASAP7*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort medium -stages $env(SYNTH_STAGES)
report_results > $env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage > $env(SYNTH_REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/synth_paths.rpt
write_netlist $env(SYNTH_NETLIST)
