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
#   move INSTANCE/PIN to NET [NET ...]       an input of a placed cell taken off its net and put on one of the
#                                            nets, which must be equal in function; the stage times each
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
read_modes {FULL LOW SHIFT} {ss ff}

# the port delays count from each scene's mean clock arrival, which a mode's constraints find only once every
# scene exists
foreach mode {FULL LOW SHIFT} {
  read_sdc -mode $mode [mode_sdc $mode]
}
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -start_incremental

# Touched nets are timed before they are routed, setup in FULL at SS and hold at FF in every mode, on placement
# estimates of every wire, so that the figures before and after an edit come from one method. A connection that
# leaves a path within 20 ps of the release's FULL setup margin, or below its hold margin, is taken only where no
# other connection serves. The setup margin is that of the grade whose constraints the flow times: +10 ps at
# 1.3 GHz, which leaves at least +44 ps at 1.2 GHz on every path class, or +40 ps where the flow times the
# 1.2 GHz grade. The hold margin is +6 ps in both grades.
set setup_target [dict get {heliotrope_sce 40.0 heliotrope_sce_1300 10.0} $env(FLOW_CONSTRAINTS)]
set setup_near 20.0
set hold_target 6.0

# worst slack in ps of the paths through a net, 1e6 where none passes it
proc slack_through {net delay scenes} {
  set worst 1e6
  foreach path [find_timing_paths -through $net -path_delay $delay -scenes $scenes -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

proc full_setup_through {net} {
  return [slack_through $net max FULL_ss]
}

proc hold_through {net} {
  return [slack_through $net min {FULL_ff LOW_ff SHIFT_ff}]
}

proc picoseconds {slack} {
  return [expr {$slack >= 1e6 ? "no path" : [format "%.1f ps" $slack]}]
}

proc net_length {net {extra {}}} {
  set xs {}
  set ys {}
  foreach iterm [concat [$net getITerms] $extra] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

estimate_parasitics -placement
set slack_before [dict create]
proc note_before {net} {
  upvar slack_before slack_before
  if {![dict exists $slack_before [$net getName]]} {
    set timed [get_nets [$net getName]]
    dict set slack_before [$net getName] [list [full_setup_through $timed] [hold_through $timed]]
  }
}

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
set moved {}
set losing [dict create]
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
      dict set losing [$tie getName] 1
      note_before $net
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
        set old_name "no net"
        if {$old ne "NULL"} {
          note_before $old
          dict set touched [$old getName] $old
          dict set losing [$old getName] 1
          set old_name [$old getName]
        }
        $load_iterm disconnect
        $load_iterm connect $net
        lappend moved [list $load $old_name $net_name]
        puts $report "  $load moved from $old_name to $net_name"
      }
    }
    {^move \S+/\S+ to( \S+)+$} {
      set pin_name [lindex $words 1]
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [string match spare_* [$inst getName]]} {
        error "eco_metal: line $number, no placed cell in $pin_name that is not a spare"
      }
      set iterm [find_pin $inst [string range $pin_name [expr {$slash + 1}] end]]
      set old [$iterm getNet]
      if {![$iterm isInputSignal] || $old eq "NULL"} {
        error "eco_metal: line $number, $pin_name is not a connected input"
      }
      note_before $old
      set choices {}
      foreach net_name [lrange $words 3 end] {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || $net eq $old || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
          error "eco_metal: line $number, $net_name is no other signal net"
        }
        note_before $net
        set wire [expr {[net_length $net $iterm] - [net_length $net]}]
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set slack [full_setup_through [get_nets $net_name]]
        set hold [hold_through [get_nets $net_name]]
        $iterm disconnect
        $iterm connect $old
        set near [expr {$slack < $setup_target + $setup_near || $hold < $hold_target}]
        lappend choices [list $near $wire $slack $net]
        puts $report [format "  %s on %s: %.1f um of wire added, FULL setup %s and hold at FF %s through it%s" $pin_name \
          $net_name $wire [picoseconds $slack] [picoseconds $hold] [expr {$near ? ", near or below a target" : ""}]]
      }
      estimate_parasitics -placement
      # connections away from the target first, then the shortest added wire; lsort keeps equal keys in order
      set choices [lsort -integer -index 0 [lsort -real -index 1 $choices]]
      set net [lindex $choices 0 3]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$old getName] $old
      dict set touched [$net getName] $net
      dict set losing [$old getName] 1
      lappend moved [list $pin_name [$old getName] [$net getName]]
      puts $report "  $pin_name moved from [$old getName] to [$net getName]"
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

# every touched net timed again before it is routed; no edit may take a path below a target
estimate_parasitics -placement
set setup_losses {}
set hold_losses {}
dict for {name net} $touched {
  if {[string match spare_*_low_* $name]} {
    continue
  }
  set timed [get_nets $name]
  set setup_after [full_setup_through $timed]
  set hold_after [hold_through $timed]
  set before {1e6 1e6}
  if {[dict exists $slack_before $name]} {
    set before [dict get $slack_before $name]
  }
  lassign $before setup_before hold_before
  puts $report "timing before routing: $name FULL setup [picoseconds $setup_before] before the edits,\
    [picoseconds $setup_after] after, hold at FF [picoseconds $hold_before] before, [picoseconds $hold_after] after"
  if {$setup_after < $setup_target && $setup_after < $setup_before} {
    lappend setup_losses $name
  }
  if {$hold_after < $hold_target && $hold_after < $hold_before} {
    lappend hold_losses $name
  }
}
set misses {}
if {[llength $setup_losses] > 0} {
  lappend misses "FULL setup below the target on $setup_losses"
}
if {[llength $hold_losses] > 0} {
  lappend misses "hold at FF below the target on $hold_losses"
}
if {[llength $misses] > 0} {
  close $report
  error "eco_metal: the edits take [join $misses ", and "]"
}

# A net that lost a pin is routed again whole. A net that only gained one keeps its wires, and the router adds
# the branch to the new pin, so that the layers of its old route stay as they were.
set kept {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[dict exists $losing $name]} {
    odb::dbWire_destroy $wire
  } else {
    lappend kept $name
  }
}
puts $report "nets routed again: [dict size $touched] ([lsort [dict keys $touched]]), of which [llength $kept] keep\
  their wires and gain a branch ([lsort $kept])"
global_route -end_incremental

# An ECO route on this block can stop at a pin without access on a net that it did not touch. The nets that
# the message names then lose their wires too, and the route runs once more.
set retried 0
if {[catch {detailed_route -output_drc $reports/eco_metal_drc.rpt -verbose 1} message]} {
  set retried 1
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
  puts $report "router retry: the route stopped ([lindex [split $message "\n"] 0]), routed again with the nets it\
    named: $blocked"
  detailed_route -output_drc $reports/eco_metal_drc.rpt -verbose 1
} else {
  puts $report "router retry: not needed, the first route ended"
}

# rerouted nets can break the antenna rules again; jumpers, never diodes, and another route, at most three rounds
set antennas [check_antennas -report_file $reports/eco_metal_antennas.rpt]
puts $report "antennas after the route: $antennas, $antennas_before before the change"
set rounds 0
while {$rounds < 3 && $antennas > $antennas_before} {
  incr rounds
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/eco_metal_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/eco_metal_antennas.rpt]
  puts $report "antenna round $rounds: $antennas after jumpers and another route"
}

# the router's own check of the finished wires; each marker in its report starts with "violation type"
detailed_route -check_only -output_drc $reports/eco_metal_drc_check.rpt
set channel [open $reports/eco_metal_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
# every cell pin of a touched net is reached by a wire or via on a layer of the cells' pins (M1, M2); a port's
# pin is left to sign-off's routing check
proc unreached_pins {net} {
  set wire [$net getWire]
  set boxes {}
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set missing {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set found 0
    foreach item $boxes {
      lassign $item layer x0 y0 x1 y1
      if {$layer in {M1 M2} && $x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $missing
}

set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set missing [unreached_pins $net]
  if {[llength $missing] > 0} {
    lappend unrouted $name
    puts $report "  $name: no wire reaches $missing"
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

set summary "eco_metal: [dict size $spares] spares used, [llength $moved] pins moved, [dict size $touched] nets routed again,\
  violations $violations_before before and $violations after, antennas $antennas_before before and $antennas after,\
  router retry [expr {$retried ? "run" : "not run"}], $rounds antenna rounds,\
  [llength $unrouted] touched nets with a pin unreached, [llength $changed] cells changed of [dict size $cells_before]"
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
