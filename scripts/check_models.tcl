set design $env(FLOW_TOP)
set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
set role $env(CHECK_ROLE)
set sdc $env(CHECK_SDC)
set tolerance 2.0

set libraries [dict create SS $env(SLOW_LIBS) FF $env(FAST_LIBS)]
foreach library [concat [dict get $libraries $corner] $env(MACRO_LIBS)] {
  read_liberty $library
}

# worst setup and hold slack of each port but the clocks, over the paths from an input or to an output; the
# slack of a port is that of its worst path, and a port without a checked path has none
proc port_slacks {} {
  report_worst_slack -max -digits 2
  # the block's clock pins, scan_clk also where it is held, are timed inside the arcs of every other pin
  set clocks {clk_a clk_b pclk scan_clk}
  set found {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clocks} {
      continue
    }
    # an input that drives nothing reads its own arrival as a slack
    set net [get_nets -quiet [get_full_name $port]]
    set loaded [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]]}]
    set slacks {}
    foreach delay {max min} {
      set slack [expr {$loaded ? [get_property $port slack_$delay] : "none"}]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend slacks [format %.2f $slack]
      } else {
        lappend slacks none
      }
    }
    dict set found [get_full_name $port] $slacks
  }
  return $found
}

proc read_lines {file} {
  if {![file exists $file]} {
    error "check_models: $file is missing"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

set sdc_lines [read_lines $sdc]

# the static and asynchronous inputs are bounded inside the block alone, and the models carry no arc from them;
# both sides are timed without that bound, so an arc that a model still has from them counts as unmatched
set sdc_lines [lmap line $sdc_lines {
  regsub {^set_max_delay \S+ -ignore_clock_latency (-from \[get_ports .*\])$} $line {set_false_path \1}
}]

# the flat block with the hand-off constraints of the mode and corner
if {$role eq "flat"} {
  read_lef $env(TECH_LEF)
  foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $env(CHECK_NETLIST)
  link_design $design
  read_spef $env(CHECK_SPEF)
  set ::clock_tree_built 1
  set flat_sdc $env(CHECK_RESULT).sdc
  set channel [open $flat_sdc w]
  puts $channel [join $sdc_lines "\n"]
  close $channel
  read_sdc $flat_sdc

  set channel [open $env(CHECK_RESULT) w]
  foreach port [get_ports *] {
    puts $channel "port\t[get_full_name $port]\t[get_property $port direction]"
  }

  # early and late arrival at each reference pin, which the wrapper's budgets take as numbers
  set references {}
  foreach line $sdc_lines {
    if {[regexp {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $pin $clock
    }
  }
  report_worst_slack -max -digits 2
  dict for {pin clock} $references {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    puts $channel "reference\t$pin\t$early\t$late"
  }

  dict for {port slacks} [port_slacks] {
    puts $channel "slack\t$port\t[join $slacks \t]"
  }
  close $channel
  puts "check_models: flat figures of $mode at $corner in $env(CHECK_RESULT)"
  exit 0
}

# the model as one cell of a wrapper that connects each of its pins to a port of the same name
set failures {}
set model $env(CHECK_MODEL)
if {![file exists $model]} {
  puts "check_models: FAIL, the model $model is missing"
  exit 1
}
read_liberty $model
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
  puts "check_models: FAIL, $model has no cell $design"
  exit 1
}

# presetn is the APB registers' synchronous reset in FULL and LOW, so the model checks it against the rising
# edge of pclk both ways
set presetn_checks {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  if {$from ne "NULL" && [get_name $from] eq "pclk" && [get_name [$arc_set to]] eq "presetn"} {
    foreach arc [$arc_set timing_arcs] {
      if {[$arc from_edge_name] eq "rise"} {
        lappend presetn_checks [$arc_set role]
      }
    }
  }
}
set presetn_missing {}
foreach check {setup hold} {
  if {$check ni $presetn_checks} {
    lappend presetn_missing $check
  }
}
if {[llength $presetn_missing]} {
  puts "check_models: presetn has no [join $presetn_missing { and no }] arc on the rising edge of pclk"
  puts "check_models: FAIL, $model does not time presetn on pclk"
  exit 1
}
puts "check_models: presetn has setup and hold arcs on the rising edge of pclk"

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(CHECK_LEF)] {
  read_lef $lef
}

set ports {}
set references {}
set flat {}
foreach line [read_lines $env(CHECK_FLAT)] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    port {
      dict set ports [lindex $fields 1] [lindex $fields 2]
    }
    reference {
      dict set references [lindex $fields 1] [lrange $fields 2 3]
    }
    slack {
      dict set flat [lindex $fields 1] [lrange $fields 2 3]
    }
  }
}

set buses {}
foreach {port direction} $ports {
  if {[llength [get_lib_pins -quiet [get_name [get_property $cell library]]/$design/$port]] == 0} {
    lappend failures "port $port has no pin in the model"
  }
  if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
    dict lappend buses $bus $bit
    dict set bus_directions $bus $direction
  } else {
    dict set buses $port {}
    dict set bus_directions $port $direction
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "check_models: $failure"
  }
  puts "check_models: FAIL, $model lacks [llength $failures] ports"
  exit 1
}

set wrapper [file join [file dirname $env(CHECK_RESULT)] ${design}_${mode}_${corner}_wrapper.v]
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $channel "  [dict get $bus_directions $bus] $range$bus;"
}
puts $channel "  $design u_block ([join [lmap bus [dict keys $buses] { string cat . $bus ( $bus ) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_wrapper

# the hand-off constraints with each reference pin replaced by its arrival at the flat block: an input's
# -max budget counts from the late arrival and its -min from the early one, an output's the other way round;
# inner pins and the macros' derates have no counterpart in the wrapper, and the block's derates are left out
set wrapper_sdc [file join [file dirname $env(CHECK_RESULT)] ${design}_${mode}_${corner}_wrapper.sdc]
set channel [open $wrapper_sdc w]
foreach line $sdc_lines {
  if {[regexp {^(set_(input|output)_delay) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] -(max|min) (\S+) (.*)$} $line -> command kind head pin side value tail]} {
    lassign [dict get $references $pin] early late
    set shift [expr {($kind eq "input") == ($side eq "max") ? $late : $early}]
    set value [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
    set line "$command $head-$side [format %.3f $value] $tail"
  }
  if {[regexp {get_pins|get_lib_cells|^set_timing_derate} $line]} {
    continue
  }
  puts $channel $line
}
close $channel
read_sdc $wrapper_sdc

# every port's slack in the wrapper against the flat block's; a model that reads a higher slack is optimistic
set table [open $env(CHECK_REPORT) a]
proc compare {label results} {
  global flat tolerance mode corner table
  set optimistic {}
  set worst_difference 0.0
  dict for {port slacks} $results {
    foreach check {setup hold} model [dict get $results $port] reference [dict get $flat $port] {
      if {$model eq "none" && $reference eq "none"} {
        continue
      }
      if {$model eq "none" || $reference eq "none"} {
        puts $table [join [list $label $mode $corner $port $check $reference $model unmatched] \t]
        lappend optimistic "$port $check: flat $reference, model $model"
        continue
      }
      set difference [expr {$model - $reference}]
      set worst_difference [expr {max($worst_difference, $difference)}]
      set verdict [expr {$difference > $tolerance ? "optimistic" : "ok"}]
      puts $table [join [list $label $mode $corner $port $check $reference $model [format %.2f $difference] $verdict] \t]
      if {$verdict ne "ok"} {
        lappend optimistic "$port $check: flat $reference, model $model"
      }
    }
  }
  puts "check_models: $label $mode $corner: [llength $optimistic] port checks beyond $tolerance ps, largest excess [format %.2f $worst_difference] ps"
  return $optimistic
}

set optimistic [compare without_derates [port_slacks]]

# the same with the block's derates applied to the model as well, which shows whether the model carries them
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
compare with_derates [port_slacks]
close $table

foreach item [lrange $optimistic 0 19] {
  puts "check_models: optimistic $item"
}
if {[llength $optimistic]} {
  puts "check_models: FAIL, $model is optimistic at [llength $optimistic] port checks"
  exit 1
}
puts "check_models: PASS, $model"
