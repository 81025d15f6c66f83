set design $env(FLOW_TOP)
set corner $env(CHECK_CORNER)
set role $env(CHECK_ROLE)
set sdc $env(CHECK_SDC)
set failures {}

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
set libraries [dict create SS $env(SLOW_LIBS) FF $env(FAST_LIBS)]
foreach library [concat [dict get $libraries $corner] $env(MACRO_LIBS)] {
  read_liberty $library
}
read_verilog $env(CHECK_NETLIST)
link_design $design
read_spef $env(CHECK_SPEF)

# warnings of the constraint commands, among them every object that matches nothing
set warnings {}
rename ::sta::sta_warn ::sta::real_sta_warn
proc ::sta::sta_warn {id message} {
  lappend ::warnings "STA-$id $message"
  ::sta::real_sta_warn $id $message
}

set ::clock_tree_built 1
if {$role eq "project"} {
  # the project's mode file with the helper that it sources, as the sign-off reads it
  source $sdc
} else {
  # the hand-off file as a chip tool reads it, which has no helper to source
  rename ::source ::real_source
  proc ::source {args} {
    error "the hand-off constraints source [lindex $args end]"
  }
  if {[catch {read_sdc $sdc} message]} {
    lappend failures "error: $message"
  }
  rename ::source {}
  rename ::real_source ::source
  if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
    lappend failures "the helper at_mean_arrival is defined after reading $sdc"
  }
  foreach warning $warnings {
    lappend failures "warning: $warning"
  }
}

# In FULL and LOW presetn is sampled on pclk with the APB budget, and only its paths into asynchronous pins may
# be excepted. The hand-off file is read as written, since the timing models take their arcs from it.
if {$role ne "project" && [regexp {_(full|low)$} $env(CHECK_MODE)]} {
  set async_pins [lmap pin [all_registers -async_pins] { get_full_name $pin }]
  set presetn_delays [dict create max {} min {}]
  set channel [open $sdc]
  set sdc_lines [split [read $channel] "\n"]
  close $channel
  foreach line $sdc_lines {
    if {[string match "#*" [string trim $line]] || ![regexp {\[get_ports \{[^\}]*\mpresetn\M} $line]} {
      continue
    }
    set command [lindex [split $line] 0]
    if {$command eq "set_input_delay"} {
      set value_pattern {\s(-?[\d.]+) \[get_ports \{[^\}]*\}\]$}
      if {![regexp {\-clock (\S+) } $line -> clock] || ![regexp $value_pattern $line -> value]} {
        lappend failures "FAIL presetn: an input delay that is not read here: $line"
        continue
      }
      if {[regexp {\s-clock_fall\s} $line]} {
        set clock "the falling edge of $clock"
      }
      set sides {}
      foreach side {max min} {
        if {[regexp "\\s-$side\\s" $line]} {
          lappend sides $side
        }
      }
      foreach side [expr {[llength $sides] ? $sides : {max min}}] {
        dict lappend presetn_delays $side "$value ps on $clock"
      }
    } elseif {$command in {set_false_path set_max_delay set_min_delay set_multicycle_path}} {
      if {![regexp {\-from \[get_ports \{[^\}]*\}\] -to \[get_pins \{([^\}]*)\}\]$} $line -> pins]} {
        lappend failures "FAIL presetn: excepted beyond asynchronous pins by [string range $line 0 100]"
        continue
      }
      set others {}
      foreach pin [regexp -all -inline {\S+} $pins] {
        if {$pin ni $async_pins} {
          lappend others $pin
        }
      }
      if {[llength $others]} {
        lappend failures "FAIL presetn: excepted by $command to [llength $others] pins that are no asynchronous pins,\
          [lindex $others 0] the first"
      }
    } elseif {$command ni {set_driving_cell set_input_transition}} {
      lappend failures "FAIL presetn: named by $command, which this check does not read"
    }
  }
  foreach side {max min} budget {2000 0} {
    set delays [dict get $presetn_delays $side]
    if {[llength $delays] != 1 || ![regexp {^(-?[\d.]+) ps on pclk$} [lindex $delays 0] -> value] || $value != $budget} {
      lappend failures "FAIL presetn: -$side input delay [expr {[llength $delays] ? [join $delays {, }] : "none"}],\
        $budget ps on pclk expected"
    }
  }
}

# endpoints without a check and ports without a budget fail; the other findings of check_setup only where the
# project's file has none of their kind
set findings {}
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set text [lindex $finding 0]
  regsub {\d+} $text N kind
  lappend findings $kind
  puts "check_handoff_sdc: $role check_setup: $text"
  if {$role ne "project" && [regexp {unconstrained endpoints?|missing set_(input|output)_delay} $text]} {
    lappend failures "check_setup: $text [lrange $finding 1 5]"
  }
}

# worst setup and hold slack of each port group, over the paths from its inputs and to its outputs
proc worst {ports delay} {
  set slacks {}
  foreach direction {-from -to} kind {input output} {
    set selected [get_ports -quiet -filter "direction == $kind" $ports]
    if {[llength $selected] == 0} {
      continue
    }
    foreach end [find_timing_paths $direction $selected -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      lappend slacks [get_property $end slack]
    }
  }
  if {[llength $slacks] == 0} {
    return none
  }
  format %.2f [tcl::mathfunc::min {*}$slacks]
}

set groups {cmd_ rreq_ mupd_ rret_ prog_ apb_ scan_}
set result {}
foreach group $groups {
  # the clock pins belong to no group, scan_clk among them
  set ports [get_ports -quiet -filter "name != scan_clk" $group*]
  if {[llength $ports] == 0} {
    lappend failures "no port matches $group*"
    continue
  }
  dict set result $group [list [worst $ports max] [worst $ports min]]
}

# the project's figures for the hand-off session to compare with
if {$role eq "project"} {
  set channel [open $env(CHECK_RESULT) w]
  dict for {group slacks} $result {
    puts $channel "$group\t[join $slacks \t]"
  }
  foreach kind $findings {
    puts $channel "finding\t$kind"
  }
  close $channel
  puts "check_handoff_sdc: project figures of $env(CHECK_MODE) at $corner in $env(CHECK_RESULT)"
  exit 0
}

set reference {}
set project_findings {}
set channel [open $env(CHECK_REFERENCE)]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign [split $line \t] key first second
  if {$key eq "finding"} {
    lappend project_findings $first
  } else {
    dict set reference $key [list $first $second]
  }
}
close $channel
foreach kind $findings {
  if {$kind ni $project_findings} {
    lappend failures "check_setup finds what the project's file does not: $kind"
  }
}

set report [open $env(CHECK_REPORT) a]
dict for {group slacks} $result {
  if {![dict exists $reference $group]} {
    lappend failures "the project figures have no group $group"
    continue
  }
  set project [dict get $reference $group]
  set verdict [expr {$slacks eq $project ? "equal" : "DIFFERENT"}]
  if {$verdict ne "equal"} {
    lappend failures "$group: hand-off setup and hold $slacks, project $project"
  }
  puts $report [join [list $env(CHECK_MODE) $corner $group {*}$project {*}$slacks $verdict] \t]
}
close $report

foreach failure $failures {
  puts "check_handoff_sdc: $failure"
}
if {[llength $failures]} {
  puts "check_handoff_sdc: FAIL, $sdc at $corner"
  exit 1
}
puts "check_handoff_sdc: PASS, $sdc at $corner"
