source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $env(FLOW_REPORTS)/check_design.rpt
set faults {}
set notes {}

# constraints of each mode
foreach mode {FULL LOW SHIFT} {
  set sdc_log $env(FLOW_REPORTS)/check_design_[string tolower $mode]_sdc.log
  log_begin $sdc_log
  read_sdc -mode $mode [mode_sdc $mode]
  log_end
  set channel [open $sdc_log]
  foreach line [split [read $channel] \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend faults "constraints $mode: $line"
    }
  }
  close $channel
  define_scene ${mode}_ss -mode $mode -liberty [concat $env(SLOW_LIBS) $env(MACRO_LIBS)]
}

# unconstrained endpoints, unclocked registers, ports without delay, loops
foreach mode {FULL LOW SHIFT} {
  set_mode $mode
  set setup_file $env(FLOW_REPORTS)/check_design_[string tolower $mode]_setup.rpt
  check_setup -verbose > $setup_file
  set channel [open $setup_file]
  set text [string trim [read $channel]]
  close $channel

  # the spare flops have their clock pins tied low, so only their clock pins may be unclocked
  set heading ""
  set spares 0
  foreach line [split $text \n] {
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
      set heading unclocked
    } elseif {$heading eq "unclocked" && [regexp {^\s+spare_\w+_flop_\d+/CLK$} $line]} {
      incr spares
    } else {
      lappend faults "check_setup $mode: $line"
      set heading ""
    }
  }
  lappend notes "check_setup $mode: $spares unclocked clock pins, all of spare flops"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name: not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend faults "macro $name: origin off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend faults "macro $name: orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macro [[lindex $macros $i] getName]: overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] != 20} {
  lappend faults "macros: [llength $macros] found, 20 planned"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend faults "supply: [expr {$unconnected - 10}] more unconnected supply pins"
}
# cells are not yet on their rows after global placement, so the grid itself is checked as at the floorplan
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

# report; any fault fails the run
set channel [open $report w]
foreach fault $faults {
  puts $channel "FAIL $fault"
}
foreach note $notes {
  puts $channel "note: $note"
}
puts $channel [format "%d faults: constraints of FULL, LOW and SHIFT, %d macros, supplies of %d instances" \
  [llength $faults] [llength $macros] [llength [$block getInsts]]]
close $channel
if {[llength $faults]} {
  exit 1
}
