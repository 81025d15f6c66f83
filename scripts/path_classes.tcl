source flow/setup.tcl

set mode $env(CLASSES_MODE)
set corner $env(CLASSES_CORNER)
set spef $env(CLASSES_SPEF)
set out $env(CLASSES_OUT)
set margin $env(CLASSES_MARGIN)
set listed $env(CLASSES_LISTED)
if {![file exists $spef]} {
  error "path_classes: missing parasitics $spef"
}

# one mode at one corner, as sign-off times them
set ::clock_tree_built 1
read_modes [list $mode] [list $corner]
read_spef $spef
read_sdc_at_scene $mode ${mode}_$corner [mode_sdc $mode]
set scene ${mode}_$corner

# classes by start and end point, first match wins
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc path_class {start end} {
  if {[string first / $start] < 0} {
    return "input port"
  }
  if {[string first / $end] < 0} {
    return "output port"
  }
  if {[string match *u_macro* $start]} {
    return "macro read"
  }
  if {[string match *u_macro* $end]} {
    return "macro write"
  }
  if {[regexp {^u_reorder\.(head|readout_|line_index|pi_(first|second)_pending|token_|credit)} $end]} {
    return "release decision"
  }
  if {[regexp {^u_reorder\.(port_outstanding|port_stale|outstanding|stale|complete|slot_error|protocol_error|return_dropped)} $end]} {
    return "return-end lookup"
  }
  if {[regexp {^u_realigner\.(u_guard\.|.*tag)} $end]} {
    return "realigner guard and tag"
  }
  set start_unit [unit_of $start]
  set end_unit [unit_of $end]
  if {$start_unit ne $end_unit} {
    return "between units"
  }
  if {$end_unit eq "u_packer"} {
    return "packer"
  }
  return "inside $end_unit"
}

# depth, cell and wire delay of a path: an arc between two pins of one instance is a cell, any other a wire
proc path_parts {path_end} {
  set depth 0
  set cell 0.0
  set wire 0.0
  set previous {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {$previous ne {}} {
      lassign $previous previous_name previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      set here [expr {[string first / $name] >= 0 ? [file dirname $name] : $name}]
      set there [expr {[string first / $previous_name] >= 0 ? [file dirname $previous_name] : $previous_name}]
      if {$here eq $there} {
        incr depth
        set cell [expr {$cell + $step}]
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous [list $name $arrival]
  }
  list $depth $cell $wire
}

set ends [find_timing_paths -scenes $scene -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $listed -sort_by_slack]
set worst {}
set counts {}
set total 0.0
set failing 0
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set class [path_class $start $end]
  if {![dict exists $counts $class]} {
    dict set counts $class 0
  }
  if {$slack < $margin} {
    dict incr counts $class
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  if {![dict exists $worst $class]} {
    dict set worst $class [list $slack $start $end $path_end]
  }
}

set channel [open $out w]
set below [tcl::mathop::+ 0 {*}[dict values $counts]]
puts $channel [format "path_classes: %s at %s, constraints %s, worst %.1f ps, total negative %.1f ps, %d endpoints below 0, %d below %.0f ps" \
  $mode $corner [mode_sdc $mode] [sta::worst_slack -max -scene $scene] $total $failing $below $margin]
puts $channel [format "class\tendpoints below %.0f ps\tworst ps\tdepth\tcell ps\twire ps\tstart\tend" $margin]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack start end path_end
  lassign [path_parts $path_end] depth cell wire
  puts $channel [format "%s\t%d\t%.1f\t%d\t%.1f\t%.1f\t%s\t%s" $class [dict get $counts $class] $slack $depth $cell $wire $start $end]
}
close $channel
puts "path_classes: wrote $out"
