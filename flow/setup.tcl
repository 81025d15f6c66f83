set design $env(FLOW_TOP)
set platform $env(PLATFORM_DIR)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

# slow corner, macros last
foreach library [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $library
}

# design
if {[file extension $env(FLOW_IN)] eq ".odb"} {
  read_db $env(FLOW_IN)
} else {
  read_verilog $env(FLOW_IN)
  link_design $design
}

# wires of the kit, and M8 and M9, which the kit gives no resistance
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells that no step may add: the weakest sizes, scan flops and clock gates, flops of other thresholds
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFLQ* DFFHQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# constraints of a mode in the grade that the flow closes
proc mode_sdc {mode} {
  return constraints/$::env(FLOW_CONSTRAINTS)_[string tolower $mode].sdc
}

# modes, each in a scene of each corner: the slow corner (ss) times setup and hold, the fast one (ff) hold;
# the fakeram views are typical only and serve both
proc read_modes {modes {corners ss}} {
  global env
  set libraries [dict create ss $env(SLOW_LIBS) ff $env(FAST_LIBS)]
  if {"ff" in $corners} {
    foreach library $env(FAST_LIBS) {
      read_liberty $library
    }
  }
  foreach mode $modes {
    read_sdc -mode $mode [mode_sdc $mode]
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $libraries $corner] $env(MACRO_LIBS)]
    }
  }
}

# setup and hold of each scene into the stage's report, worst paths after the table
proc report_stage {stage modes corners} {
  global env
  set file $env(FLOW_REPORTS)/${stage}_timing.rpt
  set channel [open $file w]
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      set line [format "%s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      if {$corner eq "ss"} {
        report_checks -scenes $scene -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 >> $file
        report_checks -scenes $scene -path_delay max -group_path_count 2 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
      }
      report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1 >> $file
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(FLOW_REPORTS)/${stage}_limits.rpt
}

# timing of the routed block: the parasitics for every scene, then the constraints again, since the port delays
# count from each scene's mean clock arrival. Each scene has a mode of its own, because the output delays below
# differ by corner.
proc read_routed {modes corners spef} {
  global env
  set ::clock_tree_built 1
  set libraries [dict create ss $env(SLOW_LIBS) ff $env(FAST_LIBS)]
  if {"ff" in $corners} {
    foreach library $env(FAST_LIBS) {
      read_liberty $library
    }
  }
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      read_sdc -mode $scene [mode_sdc $mode]
      define_scene $scene -mode $scene -liberty [concat [dict get $libraries $corner] $env(MACRO_LIBS)]
    }
  }
  foreach mode $modes {
    foreach corner $corners {
      read_spef -corner ${mode}_$corner $spef
    }
  }
  foreach mode $modes {
    foreach corner $corners {
      read_sdc_at_scene ${mode}_$corner ${mode}_$corner [mode_sdc $mode]
    }
  }
}

# Output delays against a reference pin are restated against the clock edge, less the pin's latency in the
# scene on the data's own side (late for setup, early for hold) and without reconvergence credit, which is how
# sign-off's timer reads them. The router's timer reads the pin as a capture clock pin, on the other side and
# with credit for the tree that it shares with the launching register, and read output setup and hold up to
# 47 ps below sign-off. A path under set_max_delay -ignore_clock_latency into an output (scan_mode to scan_out
# in SHIFT) now counts the latency as budget, about 0.5 ns more than sign-off allows on a path that has 5.9 ns
# to spare.
proc read_sdc_at_scene {mode scene file} {
  set ::output_delay_scene $scene
  array unset ::reference_latencies
  rename set_output_delay set_output_delay_as_given
  rename set_output_delay_at_scene set_output_delay
  catch {read_sdc -mode $mode $file} message options
  rename set_output_delay set_output_delay_at_scene
  rename set_output_delay_as_given set_output_delay
  return -options $options $message
}

proc set_output_delay_at_scene {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [set_output_delay_as_given {*}$args]
  }
  set pin [lindex $args $at+1]
  set words [lreplace $args $at $at+1]
  if {"-clock_fall" in $words || [lsearch -exact $words -clock] < 0} {
    error "set_output_delay: a reference pin is timed here on the rising edge of a named clock only,\
      not so at [get_full_name $pin]"
  }
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $words} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
  set delay [lindex $words end-1]
  set options [lrange $words 0 end-2]
  lassign [reference_latency $clock $pin] early late
  foreach side $sides {
    set latency [expr {$side eq "max" ? $late : $early}]
    set_output_delay_as_given {*}$options -$side [expr {$delay - $latency}] [lindex $words end]
  }
}

# early and late latency of the clock's rising edge at a pin, in the scene being read
proc reference_latency {clock pin} {
  set clock [lindex [get_clocks $clock] 0]
  set name [get_name $clock]
  set key [list $name [get_full_name $pin]]
  if {![info exists ::reference_latencies($key)]} {
    with_output_to_variable report [list report_arrival -scene $::output_delay_scene -digits 6 $pin]
    set head "($name ^) r "
    set at [string first $head $report]
    if {$at < 0 || [scan [string range $report $at+[string length $head] end] %f:%f early late] != 2} {
      error "reference_latency: no arrival of $name at [get_full_name $pin] in $::output_delay_scene: $report"
    }
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set ::reference_latencies($key) [list [expr {$early - $edge}] [expr {$late - $edge}]]
  }
  return $::reference_latencies($key)
}

# hold repair: the kit's hold cells join the buffers for this repair alone, so that an end gets the delay
# that it lacks in one or two cells, of the size that delay calls for; RVT, since it gives the most delay for
# the area. A hold cell on a port net delays the logic behind it too, and such cells took 23 ps of the FULL
# setup slack, so the repair leaves every setup path at least setup_margin.
set ::hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {margin max_percent setup_margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $max_percent
  set_dont_use $::hold_cells
}

# settings of the layout tool in use, which the make include names
if {[info exists env(FLOW_HOOKS)] && $env(FLOW_HOOKS) ne ""} {
  source $env(FLOW_HOOKS)
}
