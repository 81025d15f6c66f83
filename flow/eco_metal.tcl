source flow/setup.tcl
set reports $env(FLOW_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
regsub {\.odb(\.tmp)?$} $env(FLOW_OUT) "" stem
set report [open $reports/eco_metal.rpt w]

# the change file (FLOW_CHANGE), one statement a line, '#' to the end of a line a comment:
#   use LABEL KIND near INSTANCE             the nearest free spare of KIND, a cluster's kind (inv, nand2, nor2,
#                                            aoi22, oai22, ao22, buf, flop), to INSTANCE
#   connect LABEL PIN NET                    an input of that spare taken off its tie and put on NET, which
#                                            may also be given as INSTANCE/PIN for the net on that pin
#   drive NET from LABEL PIN [taking I/P ...] a new net NET on the spare's output, with each load pin I/P taken
#                                            off the net it was on
# input pins that no line names stay tied low
set statements {}
set channel [open $env(FLOW_CHANGE)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  regsub {#.*$} $line "" line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] > 0} {
    lappend statements [list $number $words]
  }
}
close $channel
if {[llength $statements] == 0} {
  error "eco_metal: $env(FLOW_CHANGE) holds no change"
}

# every cell as it stands, to prove at the end that none moved, changed or came in
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# the router's count before the change, against which new violations are judged
detailed_route -check_only -output_drc $reports/eco_metal_drc_before.rpt
set channel [open $reports/eco_metal_drc_before.rpt]
set violations_before [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas_before [check_antennas]

# the router orders and spaces the nets by their slack
set ::clock_tree_built 1
read_modes {FULL LOW} ss
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -start_incremental

# a spare is free while every input sits on its cluster's tie net and its output is open
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_metal: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# the edits; each touched net loses its wires below
set spares [dict create]
set touched [dict create]
set held_nets {}
foreach statement $statements {
  lassign $statement number words
  puts $report "line $number: [join $words " "]"
  switch -regexp -- [join $words " "] {
    {^use \S+ \S+ near \S+$} {
      lassign $words - label kind - anchor_name
      set anchor [$block findInst $anchor_name]
      if {$anchor eq "NULL"} {
        error "eco_metal: line $number, no instance $anchor_name"
      }
      set anchor_box [$anchor getBBox]
      set best NULL
      set best_distance 1e30
      foreach inst [$block getInsts] {
        if {![string match spare_*_${kind}_* [$inst getName]] || $inst in [dict values $spares] || ![spare_is_free $inst]} {
          continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - [$anchor_box xCenter]) + abs([$box yCenter] - [$anchor_box yCenter])}]
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      if {$best eq "NULL"} {
        error "eco_metal: line $number, no free spare of kind $kind"
      }
      dict set spares $label $best
      $best setDoNotTouch 0
      puts $report [format "  %s is %s, %.1f um from %s" $label [$best getName] [expr {$best_distance / double($dbu)}] \
        $anchor_name]
    }
    {^connect \S+ \S+ \S+$} {
      lassign $words - label pin net_name
      set net [$block findNet $net_name]
      set slash [string last / $net_name]
      if {$net eq "NULL" && $slash > 0} {
        set inst [$block findInst [string range $net_name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set net [[find_pin $inst [string range $net_name [expr {$slash + 1}] end]] getNet]
        }
      }
      if {$net eq "NULL" || ![dict exists $spares $label]} {
        error "eco_metal: line $number, no net $net_name or no spare labelled $label"
      }
      set iterm [find_pin [dict get $spares $label] $pin]
      if {![$iterm isInputSignal]} {
        error "eco_metal: line $number, $pin is not an input"
      }
      set tie [$iterm getNet]
      if {$tie eq "NULL" || ![string match spare_*_low_* [$tie getName]]} {
        error "eco_metal: line $number, $label $pin is no longer tied"
      }
      $tie setDoNotTouch 0
      lappend held_nets $tie
      dict set touched [$tie getName] $tie
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] $net
    }
    {^drive \S+ from \S+ \S+( taking( \S+)+)?$} {
      lassign $words - net_name - label pin
      if {[$block findNet $net_name] ne "NULL" || ![dict exists $spares $label]} {
        error "eco_metal: line $number, net $net_name exists already or no spare labelled $label"
      }
      set iterm [find_pin [dict get $spares $label] $pin]
      if {![$iterm isOutputSignal]} {
        error "eco_metal: line $number, $pin is not an output"
      }
      set net [odb::dbNet_create $block $net_name]
      $iterm connect $net
      dict set touched $net_name $net
      foreach load [lrange $words 6 end] {
        set slash [string last / $load]
        set inst [$block findInst [string range $load 0 [expr {$slash - 1}]]]
        if {$slash < 1 || $inst eq "NULL"} {
          error "eco_metal: line $number, no instance in $load"
        }
        set load_iterm [find_pin $inst [string range $load [expr {$slash + 1}] end]]
        set old [$load_iterm getNet]
        if {$old ne "NULL"} {
          dict set touched [$old getName] $old
        }
        $load_iterm disconnect
        $load_iterm connect $net
      }
    }
    default {
      error "eco_metal: line $number, not understood: $words"
    }
  }
}

# each used spare ends with every input on a net and a driven output that has loads
dict for {label inst} $spares {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ([$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
      error "eco_metal: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets routed again: [dict size $touched] ([lsort [dict keys $touched]])"
global_route -end_incremental

# An ECO route on this block can stop at a pin without access on a net that it did not touch. The nets that
# the message names then lose their wires too, and the route runs once more.
if {[catch {detailed_route -output_drc $reports/eco_metal_drc.rpt -verbose 1} message]} {
  set blocked {}
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched $word $net
      lappend blocked $word
    }
  }
  if {[llength $blocked] == 0} {
    error $message
  }
  puts $report "route stopped, routed again with the nets it named: $blocked"
  detailed_route -output_drc $reports/eco_metal_drc.rpt -verbose 1
}

# rerouted nets can break the antenna rules again; jumpers, never diodes, and another route, at most three rounds
set antennas [check_antennas -report_file $reports/eco_metal_antennas.rpt]
for {set round 1} {$round <= 3 && $antennas > $antennas_before} {incr round} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/eco_metal_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/eco_metal_antennas.rpt]
}

# the router's own check of the finished wires; each marker in its report starts with "violation type"
detailed_route -check_only -output_drc $reports/eco_metal_drc_check.rpt
set channel [open $reports/eco_metal_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}

# metal only: every cell where it was, with its master and orientation, and none added or removed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added"
  } elseif {[dict get $cells_before $name] ne $now} {
    lappend changed "$name was [dict get $cells_before $name], is $now"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  lappend changed "[dict size $cells_before] cells before, [llength [$block getInsts]] after"
}

# the used spares and their ties are held again for later repairs
dict for {label inst} $spares {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

set summary "eco_metal: [dict size $spares] spares used, [dict size $touched] nets routed again,\
  violations $violations_before before and $violations after, antennas $antennas_before before and $antennas after,\
  [llength $unrouted] touched nets unrouted, [llength $changed] cells changed of [dict size $cells_before]"
puts $summary
puts $report $summary
foreach line [lrange $changed 0 19] {
  puts $report "  $line"
}
close $report
if {[llength $changed] > 0} {
  error "eco_metal: a cell was moved, changed, added or removed: [lindex $changed 0]"
}
if {$violations > $violations_before || $antennas > $antennas_before || [llength $unrouted] > 0} {
  error "eco_metal: the route left new violations, see $reports/eco_metal_drc_check.rpt and eco_metal_antennas.rpt"
}

write_def $stem.def
write_verilog $stem.v
write_db $env(FLOW_OUT)
