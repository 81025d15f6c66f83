source flow/setup.tcl
set reports $env(FLOW_REPORTS)

# parasitics extracted from the routed metal by the kit's rules; sign-off extracts its own
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
regsub {\.odb$} $env(FLOW_IN) .spef spef
write_spef $spef

# setup and hold at the slow corner, hold at the fast one, each corner with the extracted parasitics
set ::clock_tree_built 1
read_modes {FULL LOW} {ss ff}
read_spef $spef
report_stage final {FULL LOW} {ss ff}
report_clock_min_period
