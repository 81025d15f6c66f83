source flow/setup.tcl
set reports $env(FLOW_REPORTS)

# parasitics extracted from the routed metal by the kit's rules; sign-off extracts its own
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
regsub {\.odb$} $env(FLOW_IN) .spef spef
write_spef $spef

# setup and hold at the slow corner, hold at the fast one, each corner with the extracted parasitics; the port
# delays are read again once every scene and the parasitics are in, since they count from each scene's mean
# clock arrival
set ::clock_tree_built 1
read_modes {FULL LOW SHIFT} {ss ff}
read_spef $spef
foreach mode {FULL LOW SHIFT} {
  read_sdc -mode $mode constraints/heliotrope_sce_[string tolower $mode].sdc
}
report_stage final {FULL LOW SHIFT} {ss ff}
report_clock_min_period
