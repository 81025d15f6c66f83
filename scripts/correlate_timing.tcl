source flow/setup.tcl

set signoff_run $env(CORRELATE_SIGNOFF)
set spef $env(CORRELATE_SPEF)
set out $env(CORRELATE_OUT)
set count 20
foreach input [list $signoff_run $spef] {
  if {![file exists $input]} {
    error "correlate: missing input $input"
  }
}

# the flow's session holds every mode at both corners; a single session holds one mode at one corner, as
# sign-off times them
if {$env(CORRELATE_SESSION) eq "flow"} {
  set modes {FULL LOW SHIFT}
  set corners {ss ff}
  read_routed $modes $corners $spef
} else {
  set modes [list $env(CORRELATE_MODE)]
  set corners [list $env(CORRELATE_CORNER)]
  set ::clock_tree_built 1
  read_modes $modes $corners
  read_spef $spef
  read_sdc_at_scene $modes ${modes}_$corners [mode_sdc $modes]
}

# sign-off's slack lines: slack, side, check, at a port, slack in ns, endpoint, startpoint; a check at a register
# or macro pin and one at an output port count alike
proc worst_paths {file side check count} {
  if {![file exists $file]} {
    error "correlate: missing sign-off path list $file"
  }
  set channel [open $file]
  set found {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      close $channel
      error "correlate: unparsed line in $file: $line"
    }
    lassign $fields - line_side line_check - slack endpoint startpoint
    if {$line_side eq $side && $line_check in [list $check "output $check"]} {
      lappend found [list $slack $endpoint $startpoint]
    }
  }
  close $channel
  if {![llength $found]} {
    error "correlate: no $check paths in $file"
  }
  lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]
}

# the command that finds a name, as a pin or as a port
proc finder {name} {
  foreach command {get_pins get_ports} {
    if {[llength [$command -quiet $name]]} {
      return [list $command $name]
    }
  }
  error "correlate: $name is not in the database"
}

file mkdir $out
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set tsv $signoff_run/timing/$mode/[string toupper $corner]/sta.tsv
    foreach {side check} {max setup min hold} {
      set file $out/${scene}_$check.json
      set channel [open $file w]
      foreach path [worst_paths $tsv $side $check $count] {
        lassign $path slack endpoint startpoint
        # a register's path is found through its output pin, a port's from the port
        set start [finder $startpoint]
        set option [expr {[lindex $start 0] eq "get_ports" ? "-from" : "-through"}]
        with_output_to_variable report "report_checks -scenes $scene -path_delay $side $option \[$start\]\
          -to \[[finder $endpoint]\] -format json -fields {slew cap} -digits 4"
        if {![regexp {"slack":} $report]} {
          close $channel
          error "correlate: no $check path in $scene from $startpoint to $endpoint"
        }
        puts $channel [join [list path $check $scene $slack $startpoint $endpoint] \t]
        puts $channel [string trim $report]
      }
      close $channel
      puts "correlate: $file"
    }
  }
}
