source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# inputs: the hold margin in ps, and the hold buffers of earlier steps
foreach name {FLOW_REPORT FLOW_HOLD_MARGIN} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "hold_buffers: $name is not set"
  }
}
set margin $env(FLOW_HOLD_MARGIN)
if {![string is double -strict $margin]} {
  error "hold_buffers: FLOW_HOLD_MARGIN is not a number of ps: $margin"
}
set earlier {}
if {[info exists env(FLOW_EARLIER)] && $env(FLOW_EARLIER) ne ""} {
  set channel [open $env(FLOW_EARLIER)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set earlier $name 1
    }
  }
  close $channel
}

# every scene, the port budgets read again behind the tree
set scenes {FULL_ss FULL_ff LOW_ss LOW_ff SHIFT_ss SHIFT_ff}
set ::clock_tree_built 1
read_modes {FULL LOW SHIFT} {ss ff}
foreach mode {FULL LOW SHIFT} {
  read_sdc -mode $mode [mode_sdc $mode]
}
if {[info exists env(FLOW_SPEF)] && $env(FLOW_SPEF) ne ""} {
  foreach scene $scenes {
    read_spef -corner $scene $env(FLOW_SPEF)
  }
  foreach mode {FULL LOW SHIFT} {
    read_sdc -mode $mode [mode_sdc $mode]
  }
  set parasitics "extracted ($env(FLOW_SPEF))"
} else {
  # clock wires priced as the tree step prices them
  set_wire_rc -clock -layers {M6 M5}
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

proc value {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

# hold buffers by the repair's names; those of this step are the ones that no earlier list holds
set all_hold {}
set step_hold {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    dict set all_hold [$inst getName] $inst
    if {![dict exists $earlier [$inst getName]]} {
      dict set step_hold [$inst getName] $inst
    }
  }
}
if {[info exists env(FLOW_NAMES)] && $env(FLOW_NAMES) ne ""} {
  set channel [open $env(FLOW_NAMES) w]
  puts $channel [join [lsort [dict keys $all_hold]] \n]
  close $channel
}
# a step that added no hold cells gets a report that says so; the database must still hold the earlier ones
if {[dict size $step_hold] == 0} {
  if {[dict size $all_hold] == 0} {
    error "hold_buffers: no hold cells at all in $env(FLOW_IN)"
  }
  set channel [open $env(FLOW_REPORT) w]
  puts $channel "hold buffers of $env(FLOW_IN): 0 of this step, [dict size $all_hold] in all"
  puts $channel [format "area of this step's buffers %.2f um2, margin %s ps" 0.0 $margin]
  close $channel
  puts "hold_buffers: no hold cells of this step, report in $env(FLOW_REPORT)"
  exit 0
}

# the pins that each buffer serves, found forward through hold buffers, by their timing names
set pin_insts {}
proc served_pins {inst} {
  global all_hold pin_insts
  set pins {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    set name [get_full_name [get_ports [$bterm getName]]]
    dict set pin_insts $name ""
    lappend pins $name
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $all_hold [$load getName]]} {
      lappend pins {*}[served_pins $load]
    } else {
      set name [get_full_name [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]]
      dict set pin_insts $name $load
      lappend pins $name
    }
  }
  return $pins
}
set served {}
set endpoints {}
foreach {name inst} $step_hold {
  dict set served $name [lsort -unique [served_pins $inst]]
  foreach pin [dict get $served $name] {
    dict set endpoints $pin 1
  }
}

# clock root of a register: the core or the APB root, found back through buffers, inverters and clock gates
proc clock_root {inst} {
  global roots
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[info exists roots([$net getName])]} {
      return $roots([$net getName])
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set source [$driver getInst]
    if {[string match *u_core_or* [$source getName]]} {
      return core
    }
    if {[string match *u_apb_or* [$source getName]]} {
      return apb
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      set input [$source findITerm CLK]
    }
    if {$input eq "NULL"} {
      return other
    }
    set net [$input getNet]
  }
  return other
}

# the delay that this step's buffers add to a path: from the input of the first of them to the served pin
proc added_delay {path pin} {
  global step_hold
  set head ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$head eq "" && [dict exists $step_hold [lindex [split $name /] 0]]} {
      set head [get_property $point arrival]
    }
    if {$name eq $pin} {
      if {$head eq ""} {
        return 0.0
      }
      return [expr {[get_property $point arrival] - $head}]
    }
  }
  error "hold_buffers: the path to $pin does not pass it"
}

# worst hold path through each served pin in each scene: {pin {scene {slack startpoint endpoint added}}}
proc hold_paths {pins} {
  global scenes pin_insts
  set targets {}
  set throughs {}
  foreach pin $pins {
    set inst [dict get $pin_insts $pin]
    if {$inst eq ""} {
      lappend targets [get_ports $pin]
    } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      lappend targets [sta::find_pin $pin]
    } else {
      lappend throughs $pin
    }
  }
  set result {}
  foreach scene $scenes {
    foreach path [find_timing_paths -scenes $scene -path_delay min -to $targets \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      dict set result $end $scene [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        $end [added_delay $path $end]]
    }

    # a buffer ahead of logic serves the worst path through the pin that it drives
    foreach pin $throughs {
      set path [lindex [find_timing_paths -scenes $scene -path_delay min -through [sta::find_pin $pin] \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path ne ""} {
        dict set result $pin $scene [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] [added_delay $path $pin]]
      }
    }
  }
  return $result
}
set pins [dict keys $endpoints]
set with [hold_paths $pins]

# hold slack at each corner with the buffers, over every endpoint
set corner_slack {}
foreach scene $scenes {
  set corner [lindex [split $scene _] 1]
  set slack [sta::worst_slack -min -scene $scene]
  if {![dict exists $corner_slack $corner] || $slack < [dict get $corner_slack $corner]} {
    dict set corner_slack $corner $slack
  }
}

# slack without the step's buffers: each path less the delay that they add on it
set area 0.0
set cell_areas {}
foreach {name inst} $step_hold {
  set master [$inst getMaster]
  dict set cell_areas $name [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set area [expr {$area + [dict get $cell_areas $name]}]
}
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set without {}
dict for {pin scene_entries} $with {
  dict for {scene entry} $scene_entries {
    lassign $entry slack start end added
    dict set without $pin $scene [list [expr {$slack - $added}] $start $end]
  }
}

# class of a path by its endpoint and startpoint: {class hop_um}
proc path_class {end start} {
  global dbu
  if {![string match */* $end]} {
    return [list port_registers ""]
  }
  set inst [sta::sta_to_db_inst [[sta::find_pin $end] instance]]
  if {[[$inst getMaster] isBlock]} {
    return [list macro_inputs ""]
  }
  set start_inst ""
  if {[string match */* $start]} {
    set start_inst [sta::sta_to_db_inst [[sta::find_pin $start] instance]]
  }
  if {[lindex [split $end /] end] eq "SI"} {
    if {$start_inst eq ""} {
      return [list scan_in_ports ""]
    }
    lassign [$inst getLocation] x y
    lassign [$start_inst getLocation] sx sy
    return [list scan_hops [expr {(abs($x - $sx) + abs($y - $sy)) / double($dbu)}]]
  }
  if {$start_inst eq ""} {
    return [list port_registers ""]
  }
  if {[[$start_inst getMaster] isBlock]} {
    return [list macro_outputs ""]
  }
  if {[$inst findITerm CLK] ne "NULL" && [$start_inst findITerm CLK] ne "NULL"
      && [clock_root $inst] ne [clock_root $start_inst]} {
    return [list crossings ""]
  }
  return [list other ""]
}

# worst entry of a buffer's served pins in a timing: {slack scene pin startpoint endpoint}
proc worst_entry {timing name} {
  global served
  set worst ""
  foreach pin [dict get $served $name] {
    if {![dict exists $timing $pin]} {
      continue
    }
    dict for {scene entry} [dict get $timing $pin] {
      lassign $entry slack start end
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $scene $pin $start $end]
      }
    }
  }
  return $worst
}

# each buffer takes the class of its served pin's worst path without the buffers
set classes {scan_in_ports scan_hops macro_inputs port_registers crossings macro_outputs other unserved}
set table {}
set hops {}
set lines {}
set pin_class {}
foreach name [dict keys $step_hold] {
  set worst [worst_entry $without $name]
  set class unserved
  if {$worst ne ""} {
    lassign $worst slack scene pin start end
    lassign [path_class $end $start] class hop
    dict set pin_class $pin $class
    if {$class eq "scan_hops"} {
      dict incr hops [expr {$hop < 5.0 ? "under 5 um" : ($hop < 20.0 ? "5 to 20 um" : "20 um and more")}]
    }
    set modes {}
    foreach scene $scenes {
      if {[dict exists $without $pin $scene] && [lindex [dict get $without $pin $scene] 0] < $margin} {
        dict incr table "$class scene $scene"
        lappend modes [lindex [split $scene _] 0]
      }
    }
    if {[llength $modes]} {
      dict incr table "$class needed"
    }
    if {[llength $modes] && [lsort -unique $modes] eq "SHIFT"} {
      dict incr table "$class shift_only"
    }
    set after [worst_entry $with $name]
    if {$after ne "" && (![dict exists $table "$class with"] || [lindex $after 0] < [dict get $table "$class with"])} {
      dict set table "$class with" [lindex $after 0]
    }
    lappend lines [format "%s %s %.1f %s %s %s %s" $name $scene $slack $class $pin $start $end]
  } else {
    lappend lines "$name - - unserved [join [dict get $served $name] ,] - -"
  }
  dict incr table "$class buffers"
  dict set table "$class area" [expr {[value $table "$class area"] + [dict get $cell_areas $name]}]
}

# served pins by class and by the scenes in which they are below the margin without the buffers
set below {}
dict for {pin class} $pin_class {
  dict incr below "$class pins"
  foreach scene $scenes {
    if {[dict exists $without $pin $scene] && [lindex [dict get $without $pin $scene] 0] < $margin} {
      dict incr below "$class $scene"
    }
  }
}

# report
set channel [open $env(FLOW_REPORT) w]
puts $channel "hold buffers of $env(FLOW_IN): [dict size $step_hold] of this step, [dict size $all_hold] in all"
puts $channel [format "area of this step's buffers %.2f um2, margin %s ps" $area $margin]
puts $channel [format "standard cells without taps and fill: %d, %.1f um2" $cell_count $cell_area]
puts $channel "parasitics: $parasitics; slack without the buffers is each worst path less the delay they add on it"
puts $channel [format "hold slack with the buffers: ss %.1f ps, ff %.1f ps" [dict get $corner_slack ss] [dict get $corner_slack ff]]
puts $channel ""
puts $channel "buffers by class; needed: its served pin is below the margin without this step's buffers in some scene,"
puts $channel "counted again under each scene where it is; with_ps: the class's worst slack with the buffers"
set header [format "%-15s %8s %9s %7s %7s" class buffers area_um2 needed shift_only]
foreach scene $scenes {
  append header [format " %8s" $scene]
}
append header [format " %8s" with_ps]
puts $channel $header
foreach class $classes {
  set line [format "%-15s %8d %9.2f %7d %7d" $class [value $table "$class buffers"] [value $table "$class area"] \
    [value $table "$class needed"] [value $table "$class shift_only"]]
  foreach scene $scenes {
    append line [format " %8d" [value $table "$class scene $scene"]]
  }
  if {[dict exists $table "$class with"]} {
    append line [format " %8.1f" [dict get $table "$class with"]]
  } else {
    append line [format " %8s" -]
  }
  puts $channel $line
}
puts $channel [format "%-15s %8d %9.2f" total [dict size $step_hold] $area]
puts $channel ""
puts $channel "served pins by class, and those below the margin without the buffers in each scene"
set header [format "%-15s %8s" class pins]
foreach scene $scenes {
  append header [format " %8s" $scene]
}
puts $channel $header
foreach class $classes {
  set line [format "%-15s %8d" $class [value $below "$class pins"]]
  foreach scene $scenes {
    append line [format " %8d" [value $below "$class $scene"]]
  }
  puts $channel $line
}
puts $channel ""
puts $channel "scan_hops buffers by the distance from the launching flop"
foreach bucket {"under 5 um" "5 to 20 um" "20 um and more"} {
  puts $channel [format "  %-16s %6d" $bucket [value $hops $bucket]]
}
puts $channel ""
puts $channel "buffer worst_scene slack_without_ps class served_pin startpoint endpoint"
puts $channel [join $lines \n]
close $channel
puts "hold_buffers: [dict size $step_hold] buffers of this step, report in $env(FLOW_REPORT)"
