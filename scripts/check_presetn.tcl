source flow/setup.tcl
set report $env(FLOW_REPORT)
set constraints $env(CHECK_CONSTRAINTS)
set faults {}
set notes {}

proc finish {} {
  global report faults notes
  set channel [open $report w]
  foreach fault $faults {
    puts $channel "FAIL $fault"
  }
  foreach note $notes {
    puts $channel "note: $note"
  }
  if {[llength $faults]} {
    puts $channel "FAIL presetn: [llength $faults] faults"
  } else {
    puts $channel "PASS presetn: timed on pclk in FULL and LOW of both grades"
  }
  close $channel
  exit [expr {[llength $faults] > 0}]
}

# FULL and LOW of both grades, a scene each at the slow corner
set views {heliotrope_sce_full heliotrope_sce_low heliotrope_sce_1300_full heliotrope_sce_1300_low}
foreach view $views {
  set sdc_log [file rootname $report]_$view.log
  log_begin $sdc_log
  set read [catch {read_sdc -mode $view [file join $constraints $view.sdc]} message]
  log_end
  if {$read} {
    lappend faults "$view: constraints not read: $message"
    continue
  }
  set channel [open $sdc_log]
  foreach line [split [read $channel] \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend faults "$view: $line"
    }
  }
  close $channel
  define_scene $view -mode $view -liberty [concat $env(SLOW_LIBS) $env(MACRO_LIBS)]
}
if {[llength $faults]} {
  finish
}

set port [get_ports presetn]
set async_pins [lmap pin [all_registers -async_pins] { get_full_name $pin }]

# Every register that presetn reaches, other than by an asynchronous pin, must have a setup check against the
# next pclk edge with the 2 ns input delay and a hold check against the same edge with none. Every path end of
# presetn is judged, so a second input delay on another clock or an exception to any of them fails as well.
foreach view $views {
  set_mode $view
  set pclk [get_clocks pclk]
  set period [sta::time_sta_ui [$pclk period]]
  set synchronous {}
  set asynchronous 0
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_full_name $pin] in $async_pins} {
      incr asynchronous
    } else {
      lappend synchronous $pin
    }
  }
  if {![llength $synchronous]} {
    lappend faults "$view: presetn reaches no register other than by an asynchronous pin"
    continue
  }

  set count [llength $synchronous]
  foreach delay {max min} check {setup hold} input {2000 0} {
    set reasons {}
    set checked {}
    set worst ""
    set capture ""
    foreach path_end [find_timing_paths -from $port -to $synchronous -path_delay $delay -scenes $view \
        -group_path_count [expr {8 * $count}] -endpoint_path_count 8] {
      set end [get_full_name [$path_end pin]]
      set start_clock [get_property $path_end startpoint_clock]
      set start_name [expr {$start_clock eq "NULL" || $start_clock eq "" ? "no clock" : [get_name $start_clock]}]
      set target [$path_end target_clk]
      set target_name [expr {$target eq "NULL" ? "no clock" : [get_name $target]}]
      if {[$path_end is_path_delay]} {
        lappend reasons [list "bounded by a path delay exception, not by a pclk edge" $end]
        continue
      }
      if {![$path_end is_check] || [$path_end check_role] ne $check} {
        lappend reasons [list "ends in no $check check ([$path_end check_role])" $end]
        continue
      }
      if {$start_name ne "pclk"} {
        lappend reasons [list "launched by $start_name" $end]
        continue
      }
      if {$target_name ne "pclk"} {
        lappend reasons [list "captured by $target_name" $end]
        continue
      }
      # launch and capture edges and the input delay as the path report gives them
      with_output_to_variable text {sta::report_path_end $path_end}
      set edges [regexp -all -inline -line {^\s*\S+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)$} $text]
      set delay_line {^\s*(-?[\d.]+)\s+\S+\s+[v^]\s+input external delay$}
      if {[llength $edges] != 8 || ![regexp -line $delay_line $text -> external]} {
        lappend reasons [list "has a path report that is not read here" $end]
        continue
      }
      lassign $edges - launch_time launch_clock launch_edge - capture_time capture_clock capture_edge
      if {"$launch_clock $launch_edge $capture_clock $capture_edge" ne "pclk rise pclk rise"} {
        set edge_names "launched at a $launch_clock $launch_edge edge and captured at a $capture_clock $capture_edge edge"
        lappend reasons [list $edge_names $end]
        continue
      }
      if {abs($external - $input) > 0.005} {
        lappend reasons [list [format "input delay %.2f ps, %d ps expected" $external $input] $end]
        continue
      }
      set cycle [expr {$capture_time - $launch_time}]
      if {abs($cycle - ($check eq "setup" ? $period : 0)) > 0.005} {
        lappend reasons [list [format "captured %.2f ps after the launching pclk edge" $cycle] $end]
        continue
      }
      set capture $capture_time
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      lappend checked $end
    }
    foreach pin $synchronous {
      if {[get_full_name $pin] ni $checked && [lsearch -exact -index 1 $reasons [get_full_name $pin]] < 0} {
        lappend reasons [list "no $check path" [get_full_name $pin]]
      }
    }
    set grouped {}
    foreach reason $reasons {
      dict lappend grouped [lindex $reason 0] [lindex $reason 1]
    }
    dict for {reason ends} $grouped {
      set ends [lsort -unique $ends]
      lappend faults "$view $check of presetn at [lindex $ends 0]: $reason ([llength $ends] of $count register inputs)"
    }
    if {![dict size $grouped]} {
      lappend notes [format "%s %s: %d register inputs on pclk, input delay %d ps, captured at %.2f ps,\
        worst slack %.1f ps" $view $check $count $input $capture $worst]
    }
  }
  lappend notes "$view: $asynchronous asynchronous pins reached by presetn, whose paths may be excepted"
}

finish
