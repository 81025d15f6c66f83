source flow/setup.tcl
set block [ord::get_db_block]

# the specification's limits, in ps; FLOW_CLOCK_LIMITS may tighten them
set limits {skew 80 insertion 350 port_group 30}
if {[info exists env(FLOW_CLOCK_LIMITS)]} {
  set limits [dict merge $limits $env(FLOW_CLOCK_LIMITS)]
}

# mean arrival at the port registers of release 1.3, to which the neighbours are balanced, and the window that
# keeps them balanced. A miss is named, and is not counted as met, but it does not fail the report: the
# integration notes then give the new means that the neighbours must take.
set neighbour_means {FULL_ss 281.3 FULL_ff 180.6 LOW_ss 282.8 LOW_ff 181.6}
set neighbour_window 5.0

# both corners, clocks propagated; routed layouts bring their extracted parasitics. The limits hold at each
# corner, and the fast corner's mean arrival is what a neighbour balanced for hold must match.
set ::clock_tree_built 1
read_modes {FULL LOW} {ss ff}
if {[info exists env(FLOW_SPEF)]} {
  read_spef $env(FLOW_SPEF)
} else {
  # clock wires priced as the tree step prices them
  set_wire_rc -clock -layers {M6 M5}
  estimate_parasitics -placement
}

# sinks of the core tree: clock pins of registers and macros behind the root OR3 and its copies, found through
# buffers, inverters and clock gates; the synchronizers ahead of the root are not part of the tree
proc tree_sinks {port} {
  set sinks {}
  set seen {}
  set front [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net behind_root
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] && ![string match ICG* $master])} {
          if {$behind_root && $pin in {CLK clk}} {
            lappend sinks "[$inst getName]/$pin"
          }
          continue
        }
        set root [expr {$behind_root || [string match *u_core_or* [$inst getName]]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $root]
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

# registers on the paths of the core ports, found through the logic between them and the pins
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {![string match {cmd_*} [$bterm getName]] && ![string match {rreq_*} [$bterm getName]]
        && ![string match {mupd_*} [$bterm getName]] && ![string match {rret_*} [$bterm getName]]
        && ![string match {prog_*} [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward]} {
    set next {}
    foreach net $forward {
      if {[dict exists $seen f[$net getName]]} {
        continue
      }
      dict set seen f[$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set forward $next
  }
  while {[llength $backward]} {
    set next {}
    foreach net $backward {
      if {[dict exists $seen b[$net getName]]} {
        continue
      }
      dict set seen b[$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set backward $next
  }
  return [dict keys $registers]
}

set failed 0
set neighbours_met 0
set lines {}
foreach {mode clock} {FULL clk_a LOW clk_b} {
  foreach corner {ss ff} {
    set scene ${mode}_$corner
    set label "$mode [string toupper $corner]"
    set sinks [tree_sinks $clock]
    if {[llength $sinks] < 1000} {
      lappend lines "FAIL $label: only [llength $sinks] sinks found behind the root"
      incr failed
      continue
    }

    # arrivals at each sink: latest, earliest, and their midpoint as the port budgets count it
    set latest 0.0
    set latest_pin ""
    set mids {}
    foreach name $sinks {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $name]]
      if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
          || ![string is double -strict $late] || ![string is double -strict $early]} {
        lappend lines "FAIL $label: no clock arrival at $name"
        incr failed
        continue
      }
      dict set mids $name [expr {($early + $late) / 2.0}]
      if {$late > $latest} {
        set latest $late
        set latest_pin $name
      }
    }
    set ordered [lsort -real -stride 2 -index 1 $mids]
    lassign [lrange $ordered 0 1] first_pin first
    lassign [lrange $ordered end-1 end] last_pin last
    set skew [expr {$last - $first}]

    # port group about its mean
    set group {}
    foreach register [port_registers] {
      foreach pin_name {CLK clk} {
        if {[dict exists $mids $register/$pin_name]} {
          dict set group $register [dict get $mids $register/$pin_name]
        }
      }
    }
    if {[dict size $group] == 0} {
      lappend lines "FAIL $label: no port register found on the tree"
      incr failed
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $group]] / [dict size $group]}]
    set spread 0.0
    set spread_pin ""
    dict for {register time} $group {
      if {abs($time - $mean) > $spread} {
        set spread [expr {abs($time - $mean)}]
        set spread_pin $register
      }
    }

    foreach {name value limit detail} [list \
      skew $skew [dict get $limits skew] "$first_pin [format %.1f $first] to $last_pin [format %.1f $last], [llength $sinks] sinks" \
      insertion $latest [dict get $limits insertion] "latest arrival, at $latest_pin" \
      port_group $spread [dict get $limits port_group] "[dict size $group] registers, mean [format %.1f $mean] ps, farthest $spread_pin"] {
      set ok [expr {$value <= $limit}]
      if {!$ok} {
        incr failed
      }
      lappend lines [format "%s %s %s %.1f ps, limit %s ps: %s" [expr {$ok ? "PASS" : "FAIL"}] $label $name $value $limit $detail]
    }

    set reference [dict get $neighbour_means $scene]
    set offset [expr {$mean - $reference}]
    if {abs($offset) <= $neighbour_window} {
      incr neighbours_met
      set verdict PASS
    } else {
      set verdict MISS
    }
    lappend lines [format "%s %s neighbours: mean %.1f ps, %+.1f ps from release 1.3's %.1f ps, window %.1f ps" \
      $verdict $label $mean $offset $reference $neighbour_window]
  }
}

if {$neighbours_met == 4} {
  lappend lines "neighbours: all 4 means within [format %.1f $neighbour_window] ps of release 1.3's"
} else {
  lappend lines "neighbours: NOT MET, [expr {4 - $neighbours_met}] of 4 means outside [format %.1f $neighbour_window] ps of release 1.3's; the neighbours must take the means above"
}

set channel [open $env(FLOW_REPORT) w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
if {$failed} {
  exit 1
}
