source flow/setup.tcl
read_modes {FULL LOW}
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $env(FLOW_REPORTS)

estimate_parasitics -placement
buffer_ports -inputs -outputs

# the neighbors are promised a buffer at each port, so the repairs leave these as they are
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set_dont_touch $cell
    }
  }
}
repair_design
repair_timing -setup -setup_margin 12
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# timing of each mode
foreach mode {FULL LOW} {
  set scene ${mode}_ss
  set file $reports/place_[string tolower $mode].rpt
  set summary [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" $mode \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
  puts $summary
  set channel [open $file w]
  puts $channel $summary
  close $channel
  report_checks -scenes $scene -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 >> $file
  report_checks -scenes $scene -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
  report_checks -scenes $scene -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt

# threshold mix
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
  dict incr flavors $flavor
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
set channel [open $reports/place_area.rpt a]
dict for {flavor count} $flavors {
  puts $channel [format "%s %d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $channel

# DEF beside the database
regsub {\.odb(\.tmp)?$} $env(FLOW_OUT) .def def_file
write_def $def_file
write_db $env(FLOW_OUT)
