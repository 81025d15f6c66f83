source flow/setup.tcl
set block [ord::get_db_block]

foreach name {FLOW_REPORT FLOW_HOLD_MARGIN} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "macro_clock_balance: $name is not set"
  }
}
set margin $env(FLOW_HOLD_MARGIN)

# FULL and LOW at both corners behind the tree
set ::clock_tree_built 1
read_modes {FULL LOW} {ss ff}
foreach mode {FULL LOW} {
  read_sdc -mode $mode [mode_sdc $mode]
}

# with FLOW_WITHOUT_HOLD the repair's hold cells are taken out first, so that the slack is the one that the
# repair starts from; routed layouts bring their extracted parasitics
set removed 0
if {[info exists env(FLOW_WITHOUT_HOLD)] && $env(FLOW_WITHOUT_HOLD)} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers [get_cells $names]
  }
  set removed [llength $names]
  # clock wires priced as the tree step prices them
  set_wire_rc -clock -layers {M6 M5}
  estimate_parasitics -placement
  set parasitics "placement estimates, $removed hold cells taken out"
} elseif {[info exists env(FLOW_SPEF)] && $env(FLOW_SPEF) ne ""} {
  foreach scene {FULL_ss FULL_ff LOW_ss LOW_ff} {
    read_spef -corner $scene $env(FLOW_SPEF)
  }
  foreach mode {FULL LOW} {
    read_sdc -mode $mode [mode_sdc $mode]
  }
  set parasitics "extracted ($env(FLOW_SPEF))"
} else {
  # clock wires priced as the tree step prices them
  set_wire_rc -clock -layers {M6 M5}
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# clock arrival at a pin, midway between early and late as the port budgets count it
proc arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "macro_clock_balance: no arrival of $clock at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc worst_slack_of {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# registers behind a macro's data inputs, found back through the logic between them
proc launch_registers {macro} {
  set registers {}
  set seen {}
  set front {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return [dict keys $registers]
}

# hold cells on the nets into a macro's inputs, found back from its pins through hold cells; a cell on a net
# that a pair shares counts for both macros
proc hold_cells_of {macro} {
  set cells {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^hold[0-9]+$} [[$driver getInst] getName]]} {
        break
      }
      dict set cells [[$driver getInst] getName] 1
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return [dict keys $cells]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 20} {
  error "macro_clock_balance: [llength $macros] macros in $env(FLOW_IN), not 20"
}

set lines {}
lappend lines [format "%-44s %-7s %7s %7s %7s %7s %7s %6s %8s %7s %7s %5s" macro scene clock reg_min reg_mean reg_max \
  hold below need_ps read write cells]
set all_cells {}
set totals {}
foreach name [lsort $macros] {
  set cell [get_cells $name]
  set clock_pin [get_pins $name/clk]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
  set data_inputs {}
  foreach pin $inputs {
    if {[get_full_name $pin] ne "$name/clk"} {
      lappend data_inputs $pin
    }
  }

  set cells [hold_cells_of [$block findInst $name]]
  foreach cell $cells {
    dict set all_cells $cell 1
  }

  # registers that launch into the macro's inputs
  set launch {}
  foreach register [launch_registers [$block findInst $name]] {
    lappend launch [get_pins $register/CLK]
  }
  foreach {mode clock} {FULL clk_a LOW clk_b} {
    foreach corner {ff ss} {
      set scene ${mode}_$corner
      set macro_arrival [arrival $clock_pin $scene $clock]
      set times {}
      foreach pin $launch {
        if {![catch {arrival $pin $scene $clock} time]} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        error "macro_clock_balance: no launching register of $name is clocked by $clock"
      }
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

      # hold at the inputs: the worst, the pins below the margin, and the delay that they lack in all
      set hold_paths [find_timing_paths -scenes $scene -path_delay min -to $data_inputs \
        -group_path_count 100000 -endpoint_path_count 1]
      set below 0
      set need 0.0
      foreach path $hold_paths {
        set slack [get_property $path slack]
        if {$slack < $margin} {
          incr below
          set need [expr {$need + $margin - $slack}]
        }
      }
      set hold [worst_slack_of $hold_paths]

      # setup of the read paths (from the macro) and the write paths (into it) at the slow corner
      set read -
      set write -
      if {$corner eq "ss"} {
        set read [worst_slack_of [find_timing_paths -scenes $scene -path_delay max -from $clock_pin \
          -group_path_count 1 -endpoint_path_count 1]]
        set write [worst_slack_of [find_timing_paths -scenes $scene -path_delay max -to $data_inputs \
          -group_path_count 1 -endpoint_path_count 1]]
        set read [format %.1f $read]
        set write [format %.1f $write]
      }
      lappend lines [format "%-44s %-7s %7.1f %7.1f %7.1f %7.1f %7.1f %6d %8.0f %7s %7s %5d" $name $scene $macro_arrival \
        [lindex $times 0] $mean [lindex $times end] $hold $below $need $read $write [llength $cells]]
      dict incr totals "$scene below" $below
      dict set totals "$scene need" [expr {[expr {[dict exists $totals "$scene need"] ? [dict get $totals "$scene need"] : 0.0}] + $need}]
    }
  }
}

set channel [open $env(FLOW_REPORT) w]
puts $channel "macro clock balance of $env(FLOW_IN): $parasitics, hold margin $margin ps"
puts $channel "clock: arrival at the macro's clock pin; reg_*: arrivals at the registers that launch into its inputs"
puts $channel "hold: worst hold slack at its inputs; below: inputs under the margin; need_ps: the delay that those lack"
puts $channel "read, write: worst setup slack from the macro and into it (slow corner); all in ps"
puts $channel [join $lines \n]
puts $channel "cells: hold cells on the nets into the macro; [dict size $all_cells] such cells in all"
foreach scene {FULL_ff FULL_ss LOW_ff LOW_ss} {
  puts $channel [format "total %s: %d inputs below the margin, %.0f ps lacking" $scene [dict get $totals "$scene below"] \
    [dict get $totals "$scene need"]]
}
close $channel
puts "macro_clock_balance: report in $env(FLOW_REPORT)"
