# usage: tclsh flow/handoff_reports.tcl SIGNOFF_RUN CLOCK_REPORT OUT_DIR
lassign $argv run clock_report out_dir

# the whole run's verdict; a partial or missing run is no hand-off
set report_file [file join $run report.json]
if {![file exists $report_file]} {
  error "handoff_reports: no sign-off run in $run; run make signoff first"
}
set channel [open $report_file]
set report [read $channel]
close $channel
if {![regexp {"verdict":\s*"([A-Z]+)"} $report -> verdict]} {
  error "handoff_reports: $report_file has no verdict"
}
if {$verdict ni {PASS OPEN FAIL}} {
  error "handoff_reports: the run in $run is $verdict, not a whole run"
}

# timing of every mode and corner, the supply drop of each rail, the clock tree
set copies {}
foreach mode {FULL LOW SHIFT} {
  foreach corner {SS TT FF} {
    foreach name {setup hold max_slew max_capacitance min_period} {
      lappend copies [file join $run timing $mode $corner $name.rpt] [file join timing ${mode}_${corner}_$name.rpt]
    }
  }
}
foreach rail {VDD VSS} {
  lappend copies [file join $run ir $rail.log] [file join ir $rail.rpt]
}
lappend copies $clock_report clock_tree.rpt $report_file signoff_report.json

file delete -force $out_dir
foreach {source target} $copies {
  if {![file exists $source]} {
    error "handoff_reports: $source is missing"
  }
  file mkdir [file dirname [file join $out_dir $target]]
  file copy $source [file join $out_dir $target]
}
puts "handoff_reports: [expr {[llength $copies] / 2}] reports of a run with verdict $verdict"
