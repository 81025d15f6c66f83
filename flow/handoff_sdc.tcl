set design $env(FLOW_TOP)
set corner $env(HANDOFF_CORNER)
set mode_sdc $env(HANDOFF_MODE_SDC)

# the hand-off netlist and parasitics at one corner, so that the port budgets are measured on what the chip gets
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
set libraries [dict create SS $env(SLOW_LIBS) FF $env(FAST_LIBS)]
foreach library [concat [dict get $libraries $corner] $env(MACRO_LIBS)] {
  read_liberty $library
}
read_verilog $env(HANDOFF_NETLIST)
link_design $design
read_spef $env(HANDOFF_SPEF)

# each constraint command is recorded as the mode's files call it, with its objects by name, and then run
namespace eval handoff {
  variable calls {}
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_gating_check set_sense set_case_analysis set_logic_zero
    set_logic_one set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing group_path set_driving_cell set_drive set_input_transition set_load set_input_delay
    set_output_delay set_max_transition set_max_capacitance set_max_fanout set_ideal_network set_units
  }
}

proc handoff::record {command args} {
  variable calls
  set frame [info frame -1]
  if {[dict get $frame type] ne "source"} {
    error "handoff_sdc: $command is called from a [dict get $frame type], not from a constraint file"
  }
  lappend calls [list $command [dict get $frame file] [dict get $frame line] [lmap word $args { spell $word }] $args]
  # OpenSTA reads the caller frames as lists, which an argument expansion is not
  eval [linsert $args 0 ::sta::$command]
}

foreach command $handoff::commands {
  rename ::$command {}
  interp alias {} ::$command {} handoff::record $command
}

# any other constraint command would be lost from the copy, so it stops the script
set handoff::refused {}
foreach command [info commands ::*] {
  set name [string trimleft $command :]
  if {[regexp {^(set_|create_|remove_|unset_|reset_)} $name] && $name ni $handoff::commands
      && [string match ::sta::* [namespace origin $command]]} {
    lappend handoff::refused $name
    rename $command {}
    interp alias {} $command {} error "handoff_sdc: $name is not written to the hand-off constraints"
  }
}

# an argument as plain SDC: objects by name, a bus by its wildcard where every bit is named
proc handoff::spell {word} {
  if {$word eq ""} {
    error "handoff_sdc: an empty argument, which a query would read as every object"
  }
  foreach item $word {
    if {![sta::is_object $item]} {
      return $word
    }
  }
  set kinds [lsort -unique [lmap item $word { sta::object_type $item }]]
  if {[llength $kinds] != 1} {
    error "handoff_sdc: one argument holds objects of the kinds $kinds"
  }
  switch $kinds {
    Port {
      return "\[get_ports {[join [buses [lmap item $word { get_full_name $item }]]]}\]"
    }
    Pin {
      return "\[get_pins {[join [lmap item $word { get_full_name $item }]]}\]"
    }
    Clock {
      return "\[get_clocks {[join [lmap item $word { get_name $item }]]}\]"
    }
    LibertyCell {
      return "\[get_lib_cells {[join [lmap item $word { string cat */ [get_name $item] }]]}\]"
    }
    default {
      error "handoff_sdc: no plain form for an object of the kind $kinds"
    }
  }
}

proc handoff::buses {names} {
  set order {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend order $bus $name
    } else {
      dict set order $name {}
    }
  }
  set words {}
  dict for {bus bits} $order {
    if {![llength $bits]} {
      lappend words $bus
    } elseif {[llength [lsort -unique $bits]] == [llength [get_ports "$bus\[*\]"]]} {
      lappend words "$bus\[*\]"
    } else {
      lappend words {*}$bits
    }
  }
  return $words
}

# the mode's constraints as the sign-off reads them, behind the tree
set ::clock_tree_built 1
source $mode_sdc

foreach command [concat $handoff::commands $handoff::refused] {
  rename ::$command {}
  interp alias {} ::$command {} ::sta::$command
}

# a command's paragraph in its file, and the comments above it there that belong to its own branch: a line
# indented less than the command opens its block, and a deeper line lies in another branch
proc handoff::paragraph {file line} {
  variable texts
  if {![info exists texts($file)]} {
    set channel [open $file]
    set texts($file) [split [read $channel] "\n"]
    close $channel
  }
  set level [indent [lindex $texts($file) $line-1]]
  set found {}
  set start $line
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [lindex $texts($file) $index]
    if {[string trim $text] eq ""} {
      break
    }
    set start [expr {$index + 1}]
    if {[indent $text] > $level} {
      continue
    }
    if {[string match "#*" [string trim $text]]} {
      set found [linsert $found 0 [string trim $text]]
    } else {
      set level [indent $text]
    }
  }
  return [list $file:$start $found]
}

proc handoff::indent {text} {
  expr {[string length $text] - [string length [string trimleft $text]]}
}

# how the helper's budget reference was measured, for each clock that has one
proc handoff::derivation {clock pin} {
  global corner
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set mean [mean_clock_arrival $clock]
  return [list \
    [format "# port budgets of %s count from the mean arrival of %s at its registers, %.2f ps at %s with the hand-off" \
      $clock $clock $mean $corner] \
    "# parasitics, as at_mean_arrival of the sign-off measures it. The reference pin is the register clock pin" \
    [format "# nearest that mean, which %s reaches %.2f ps early and %.2f ps late. A tool that cannot name the pin" \
      $clock $early $late] \
    "# may add the late arrival to a -max input delay and the early one to a -min input delay, and subtract the" \
    "# late arrival from a -max output delay and the early one from a -min output delay. That is how the sign-off" \
    "# timer reads the pin: on the data's own side, with no credit for the clock path shared with the launch."]
}

set lines [list "# generated by flow/handoff_sdc.tcl from [file tail $mode_sdc] on the routed block at $corner; do not edit"]
set model_lines $lines
set last_paragraph {}
set explained {}
foreach call $handoff::calls {
  lassign $call command file line words arguments
  lassign [handoff::paragraph $file $line] paragraph comments
  if {$paragraph ne $last_paragraph} {
    set last_paragraph $paragraph
    set written {}
    lappend lines ""
    lappend model_lines ""
  }
  foreach comment $comments {
    if {$comment ni $written} {
      lappend written $comment
      lappend lines $comment
      lappend model_lines $comment
    }
  }
  set index [lsearch -exact $arguments -reference_pin]
  if {$index >= 0} {
    set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
    if {$clock ni $explained} {
      lappend explained $clock
      set derivation [handoff::derivation $clock [lindex $arguments $index+1]]
      lappend lines {*}$derivation
      lappend model_lines {*}$derivation
    }
  }
  set text [join [concat $command $words]]
  lappend lines $text
  # the timing models leave out the ports' driving cells, whose delay the model writer would add to every arc.
  # The bound on the static and asynchronous inputs, and on presetn's path into the reset synchronizers, counts
  # from the pin without clock latency and is met inside the block; the model writer would turn it into a setup
  # arc that credits the insertion delay, so the models carry no arc for those paths.
  if {$command eq "set_max_delay" && "-ignore_clock_latency" in $words && [lsearch -glob $words {*get_ports*}] >= 0} {
    lappend model_lines [join [concat set_false_path [lrange $words [lsearch -exact $words -from] end]]]
  } elseif {$command ne "set_driving_cell"} {
    lappend model_lines $text
  }
}

foreach {file text} [list $env(HANDOFF_SDC) $lines $env(HANDOFF_MODEL_SDC) $model_lines] {
  file mkdir [file dirname $file]
  set channel [open $file.tmp w]
  puts $channel [join $text "\n"]
  close $channel
  file rename -force $file.tmp $file
}
puts "handoff_sdc: [llength $handoff::calls] commands of [file tail $mode_sdc] at $corner, reference pins of [join $explained {, }]"
