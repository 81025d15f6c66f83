source flow/setup.tcl

# inputs: the routed block (FLOW_IN), its extracted parasitics and the report
foreach name {FLOW_SPEF FLOW_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "hold_estimate_error: $name is not set"
  }
}
set spef $env(FLOW_SPEF)
if {![file isfile $spef] || [file size $spef] == 0} {
  error "hold_estimate_error: no parasitics in $spef"
}

set modes {FULL LOW SHIFT}
set corners {ss ff}
set classes {port_registers macro_inputs scan_hops other}

# endpoints below this routed hold slack at FF are measured; each way keeps its paths up to the bound, and
# an endpoint that a way leaves out stops the run
set hold_limit 40.0
set path_bound 600.0

# endpoints within 10 ps of a repair margin of 10 ps in an estimate are also counted apart, since a repair
# to that margin leaves its endpoints there
set near_limit 20.0

# hold margin of the routed ECO, which an endpoint repaired on an estimate must still meet once routed
set eco_margin 6.0

set ::clock_tree_built 1
read_modes $modes $corners
set block [ord::get_db_block]
set started [clock seconds]

# the port delays count from each scene's mean clock arrival, so the constraints are read again whenever the
# parasitics change
proc read_budgets {} {
  foreach mode $::modes {
    read_sdc -mode $mode [mode_sdc $mode]
  }
}

# worst hold path of every endpoint in each scene: slack, launch and capture clock arrival, startpoint
proc record {way} {
  global modes corners path_bound hold_slack launch_arrival capture_arrival start_pin worst
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      set worst($way,$scene) [sta::worst_slack -min -scene $scene]
      set count 0
      foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $path_bound \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set key $way,$scene,$end
        set value [get_property $path slack]
        if {[info exists hold_slack($key)] && $hold_slack($key) <= $value} {
          continue
        }
        set hold_slack($key) $value
        set launch_arrival($key) [get_property [lindex [get_property $path points] 0] arrival]
        set capture_arrival($key) [expr {[$path target_clk_arrival] * 1e12}]
        set start_pin($key) [get_full_name [get_property $path startpoint]]
        incr count
      }
      puts [format "hold_estimate_error: %s %s worst %.2f ps, %d endpoints up to %.0f ps" $way $scene \
        $worst($way,$scene) $count $path_bound]
    }
  }
}

# extracted parasitics for every scene, as the routed timing reads them; they come first, since the estimates
# replace every net's parasitics, whereas the file would leave a net that it lacks on its estimate
foreach mode $modes {
  foreach corner $corners {
    read_spef -corner ${mode}_$corner $spef
  }
}
read_budgets

# every net with a load must be annotated from the file, or the routed figures mix in the estimates; the
# spare cells, unused macro outputs and unread ports drive nets without loads, which the file leaves out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set first [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
set last [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}]
if {$first < 0 || $last < $first} {
  error "hold_estimate_error: the parasitic annotation report has no counts:\n[join $annotation \n]"
}
set loaded {}
foreach name [lrange $annotation [expr {$first + 1}] [expr {$last - 1}]] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    error "hold_estimate_error: unannotated driver $name is not in the block"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend loaded $name
  }
}
regexp {^Found (\d+)} [lindex $annotation $first] -> unannotated
regexp {^Found (\d+)} [lindex $annotation $last] -> partial
if {[llength $loaded]} {
  error "hold_estimate_error: [llength $loaded] drivers with loads lack parasitics in $spef, first [lindex $loaded 0]"
}
if {$partial > 0} {
  error "hold_estimate_error: $partial drivers are partly annotated from $spef"
}
puts "hold_estimate_error: $unannotated unannotated drivers, none with a load"
record routed

# placement estimates as the tree step has them, tree wires priced as M5 and M6
set_wire_rc -clock -layers {M6 M5}
estimate_parasitics -placement
read_budgets
record placement

# global-route estimates, with the trunk rule and the layer adjustments of the global-route step
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -spacing *2
}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "hold_estimate_error: $trunk_nets trunk nets at double spacing"
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
global_route
estimate_parasitics -global_routing
read_budgets
record global_route

# class of a path by its startpoint and endpoint
proc path_class {from to} {
  if {![string match */* $from] || ![string match */* $to]} {
    return port_registers
  }
  set inst [sta::sta_to_db_inst [[sta::find_pin $to] instance]]
  if {[[$inst getMaster] isBlock]} {
    return macro_inputs
  }
  if {[lindex [split $to /] end] eq "SI"} {
    return scan_hops
  }
  return other
}

# pins that the hold buffers of the three repairs serve, found forward through chains of them; their endpoints
# are the ones whose margin decided a repair
set served {}
set hold_buffers 0
proc serve {inst} {
  global served
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^hold[0-9]+$} [$load getName]]} {
      serve $load
    } else {
      dict set served [get_full_name [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]] 1
    }
  }
  foreach bterm [$net getBTerms] {
    dict set served [$bterm getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    serve $inst
    incr hold_buffers
  }
}
if {$hold_buffers == 0} {
  error "hold_estimate_error: no hold buffers in $env(FLOW_IN)"
}

# endpoints below the limit at FF, and each way's difference from the routed slack at both corners
set samples {}
set mode_endpoints {}
set missing {}
set lines {}
foreach mode $modes {
  foreach {key value} [array get hold_slack routed,${mode}_ff,*] {
    if {$value >= $hold_limit} {
      continue
    }
    set end [lindex [split $key ,] end]
    set class [path_class $start_pin($key) $end]
    dict incr mode_endpoints $mode
    set line [format "%-5s %-14s" $mode $class]
    foreach corner $corners {
      set routed routed,${mode}_$corner,$end
      if {![info exists hold_slack($routed)]} {
        lappend missing "routed ${mode}_$corner $end"
        continue
      }
      append line [format " %s %.2f" $corner $hold_slack($routed)]
      foreach way {placement global_route} {
        set estimate $way,${mode}_$corner,$end
        if {![info exists hold_slack($estimate)]} {
          lappend missing "$way ${mode}_$corner $end"
          continue
        }
        set difference [expr {$hold_slack($estimate) - $hold_slack($routed)}]
        set clock_share [expr {$launch_arrival($estimate) - $launch_arrival($routed)
          - $capture_arrival($estimate) + $capture_arrival($routed)}]
        set near [expr {[info exists hold_slack($way,${mode}_ff,$end)] && $hold_slack($way,${mode}_ff,$end) < $near_limit}]
        lappend samples [list $way $corner $class [dict exists $served $end] $near $difference $clock_share]
        append line [format " %.2f" $hold_slack($estimate)]
      }
    }
    lappend lines "$line $end"
  }
}
if {[llength $missing]} {
  error "hold_estimate_error: [llength $missing] endpoints without a path up to $path_bound ps, first [lindex $missing 0]"
}
if {![llength $samples]} {
  error "hold_estimate_error: no endpoint below $hold_limit ps of routed hold slack at FF"
}

# nearest-rank percentile of a sorted list
proc percentile {values share} {
  set index [expr {int(ceil($share * [llength $values])) - 1}]
  lindex $values [expr {max($index, 0)}]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# statistics of (estimate - routed) by way, corner and class, every class together last
set table {}
set summary {}
foreach way {placement global_route} {
  foreach corner $corners {
    foreach class [concat $classes all hold_buffered near_margin] {
      set differences {}
      set clock_shares {}
      foreach sample $samples {
        lassign $sample sample_way sample_corner sample_class buffered near difference clock_share
        if {$sample_way eq $way && $sample_corner eq $corner
            && ($class eq "all" || $sample_class eq $class || ($class eq "hold_buffered" && $buffered)
            || ($class eq "near_margin" && $near))} {
          lappend differences $difference
          lappend clock_shares $clock_share
        }
      }
      if {![llength $differences]} {
        lappend table [format "%-13s %-3s %-15s %6d" $way $corner $class 0]
        continue
      }
      set differences [lsort -real $differences]
      set p95 [percentile $differences 0.95]
      set p99 [percentile $differences 0.99]
      lappend table [format "%-13s %-3s %-15s %6d %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f" $way $corner $class \
        [llength $differences] [lindex $differences 0] [mean $differences] $p95 $p99 [lindex $differences end] \
        [mean $clock_shares] [expr {[mean $differences] - [mean $clock_shares]}]]
      if {$corner eq "ff" && $class in {all hold_buffered near_margin}} {
        dict set summary "$way $class" [list $p95 $p99 [lindex $differences end]]
      }
    }
  }
}

# report
set channel [open $env(FLOW_REPORT) w]
puts $channel "hold slack of the estimates against the extracted parasitics on $env(FLOW_IN)"
puts $channel "parasitics: $spef"
puts $channel "hold buffers: $hold_buffers, serving [dict size $served] pins"
puts $channel [format "endpoints: routed hold slack at FF below %.0f ps in a mode, each mode counted apart: %s" \
  $hold_limit [join [lmap {mode count} $mode_endpoints {list $mode $count}] ", "]]
puts $channel [format "time: %d s" [expr {[clock seconds] - $started}]]
puts $channel ""
puts $channel "worst hold slack by scene, ps"
puts $channel [format "%-9s %12s %12s %12s" scene placement global_route routed]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    puts $channel [format "%-9s %12.2f %12.2f %12.2f" $scene $worst(placement,$scene) $worst(global_route,$scene) \
      $worst(routed,$scene)]
  }
}
puts $channel ""
puts $channel "estimate - routed hold slack, ps; positive where the estimate is optimistic. clock is the mean share of"
puts $channel "the clock arrivals (launch less capture), data the rest of the mean. hold_buffered: the endpoints that"
puts $channel [format "a hold buffer serves; near_margin: the endpoints whose hold slack at FF in that estimate is below %.0f ps" \
  $near_limit]
puts $channel [format "%-13s %-3s %-15s %6s %7s %7s %7s %7s %7s %7s %7s" way cor class count min mean p95 p99 max \
  clock data]
puts $channel [join $table \n]
puts $channel ""
puts $channel [format "margin that leaves %.0f ps once routed, at FF, by the percentile of the difference" $eco_margin]
dict for {group figures} $summary {
  lassign $figures p95 p99 maximum
  puts $channel [format "%-27s p95 %.2f ps, p99 %.2f ps, max %.2f ps" $group \
    [expr {$eco_margin + $p95}] [expr {$eco_margin + $p99}] [expr {$eco_margin + $maximum}]]
}
puts $channel ""
puts $channel ""
puts $channel "mode class, then at ss and ff: routed, placement and global_route slack in ps, endpoint"
puts $channel [join [lsort $lines] \n]
close $channel
puts "hold_estimate_error: [llength $lines] endpoints, report in $env(FLOW_REPORT)"
