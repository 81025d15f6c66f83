source flow/setup.tcl
set block [ord::get_db_block]

# buffer, inverter or clock gate by the liberty cell, cached by master
proc cell_kind {master} {
  global kinds
  set name [$master getName]
  if {![info exists kinds($name)]} {
    set kinds($name) other
    set lib_cell [lindex [get_lib_cells -quiet $name] 0]
    if {$lib_cell ne ""} {
      if {[get_property $lib_cell is_buffer]} {
        set kinds($name) buffer
      } elseif {[get_property $lib_cell is_inverter]} {
        set kinds($name) inverter
      }
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
      set kinds($name) clock_gate
    }
  }
  return $kinds($name)
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# what drives a net from behind buffers, inverters and clock gates: {name inversions}
proc net_source {net} {
  global sources
  set key [$net getName]
  if {[info exists sources($key)]} {
    return $sources($key)
  }
  set result [list undriven 0]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set kind [cell_kind [$inst getMaster]]
    set result [list [$inst getName] 0]
    if {$kind eq "clock_gate"} {
      set upstream [[$inst findITerm CLK] getNet]
    } elseif {$kind ne "other"} {
      set upstream [first_input $inst]
    }
    if {$kind ne "other" && $upstream ne "NULL"} {
      lassign [net_source $upstream] name inversions
      set result [list $name [expr {$inversions + ($kind eq "inverter")}]]
    }
  }
  set sources($key) $result
  return $result
}

# flops whose data input a net reaches through buffers and inverters
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[cell_kind [$inst getMaster]] in {buffer inverter}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[data_loads [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend loads $inst
    }
  }
  return $loads
}

# scan flops by clock root, and the flops that stay out
set scan_flops {}
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [cell_kind $master] eq "clock_gate"} {
    continue
  }
  set clock [lindex [net_source [[$inst findITerm CLK] getNet]] 0]
  if {[string match spare_* [$inst getName]]} {
    lappend left_out "[$inst getName] ([$master getName]): spare flop for a metal-only change, with no clock and\
      every input tied low, so it holds no state that a test could load or observe"
  } elseif {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    dict lappend scan_flops $clock $inst
  } elseif {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
    lappend left_out "[$inst getName] ([$master getName], clock from $clock): asynchronous reset,\
      a reset synchronizer or a clock-root control flop, and no scan flop of the kit has a reset pin"
  } else {
    lappend left_out "[$inst getName] ([$master getName], clock from $clock): clock-root synchronizer,\
      clocked from its port ahead of the root"
  }
}
if {[dict size $scan_flops] == 0} {
  error "scan: no scan flops in the design"
}

# every SE must reach scan_en through buffers and an even number of inverters
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_checked 0
set enable_connected 0
dict for {root flops} $scan_flops {
  foreach inst $flops {
    set net [[$inst findITerm SE] getNet]
    set source {undriven 0}
    if {$net ne "NULL"} {
      set source [net_source $net]
    }
    incr enable_checked
    if {[lindex $source 0] ne "scan_en" || [lindex $source 1] % 2 != 0} {
      [$inst findITerm SE] disconnect
      [$inst findITerm SE] connect $scan_enable
      incr enable_connected
    }
  }
}

# the clock gate or root cell that clocks a flop, found back through buffers and inverters
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set source [$driver getInst]
    if {[cell_kind [$source getMaster]] ni {buffer inverter}} {
      return [$source getName]
    }
    set net [first_input $source]
  }
  return none
}

# units to be placed in a chain: {x y ordinary flops gate}. A synchronizer's first stage is followed by its own
# second stage, so that it drives that stage alone. Only an ordinary flop, one that is no synchronizer stage and
# drives no port, may start or end a chain.
set apb_root_pattern {*.u_apb_or.*}
set first_stage_pattern {*.u_sync*.first*}
set domains {}
set flop_counts {}
dict for {root flops} $scan_flops {
  set pairs {}
  foreach inst $flops {
    if {[string match $first_stage_pattern [$inst getName]]} {
      set loads [data_loads [[$inst findITerm QN] getNet]]
      if {[llength $loads] != 1 || [lsearch -exact $flops [lindex $loads 0]] < 0} {
        error "scan: synchronizer first stage [$inst getName] feeds [llength $loads] flops of its clock, not one"
      }
      dict set pairs $inst [lindex $loads 0]
    }
  }
  set second_stages [dict values $pairs]
  set units {}
  foreach inst $flops {
    if {$inst in $second_stages} {
      continue
    }
    set members [list $inst]
    if {[dict exists $pairs $inst]} {
      lappend members [dict get $pairs $inst]
    }
    set output [[$inst findITerm QN] getNet]
    set ordinary [expr {[llength $members] == 1 && ($output eq "NULL" || [llength [$output getBTerms]] == 0)}]
    lappend units [list {*}[$inst getLocation] $ordinary $members [clock_gate_of $inst]]
  }
  dict set domains $root $units
  dict set flop_counts $root [llength $flops]
}

# ports: a tied scan_out and an unread scan_in for each chain, else the block is stitched already
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
set chain_count [llength [lsearch -all -glob $port_names {scan_in\[*\]}]]
set output_count [llength [lsearch -all -glob $port_names {scan_out\[*\]}]]
if {$chain_count < [dict size $domains] || $chain_count != $output_count} {
  error "scan: $chain_count scan_in and $output_count scan_out ports for [dict size $domains] clock domains"
}

proc tied {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    return 1
  }
  if {[cell_kind [$inst getMaster]] in {buffer inverter}} {
    return [tied [first_input $inst]]
  }
  return 0
}

for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {$net eq "NULL" || ![tied $net]} {
    error "scan: scan_out\[$index\] is not driven by a tie cell; the chains may be stitched already"
  }
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    error "scan: scan_in\[$index\] is read already; the chains may be stitched already"
  }
}

# chains for each clock domain: one each, the rest one at a time to the domain with the longest chains
set shares [dict map {root count} $flop_counts {expr 1}]
for {set used [dict size $domains]} {$used < $chain_count} {incr used} {
  set longest ""
  dict for {root share} $shares {
    set length [expr {double([dict get $flop_counts $root]) / $share}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# serpentine through columns, eastward or westward, the first column upward or downward;
# returns the units in order and whether the last column ran upward
proc serpentine {units east upward} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set west [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]

  # a column of sqrt(3 / density) balances the steps along a column against those across it
  set column [expr {max(2000.0, sqrt(3.0 * $width * $height / [llength $units]))}]
  set columns [expr {max(1, int(ceil($width / $column)))}]
  set keyed {}
  foreach unit $units {
    set index [expr {min($columns - 1, int(([lindex $unit 0] - $west) / $column))}]
    if {!$east} {
      set index [expr {$columns - 1 - $index}]
    }
    set up [expr {($index % 2 == 0) == $upward}]
    lappend keyed [list $index [expr {$up ? [lindex $unit 1] : -[lindex $unit 1]}] $unit]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [list [lmap entry $keyed {lindex $entry 2}] [expr {($columns % 2 == 1) == $upward}]]
}

# The flops of one clock gate stay together, because each gate has a subtree of its own and a hop between two
# subtrees meets tens of ps of skew, which costs hold buffers. The gates' groups in the lower half of a region
# run east and those in the upper half back west, so that both ends lie at its west side.
proc order_region {units} {
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 4] $unit
  }
  set keyed {}
  dict for {gate members} $groups {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 0}]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 1}]] / double($count)}]
    lappend keyed [list $x $y $members]
  }
  set keyed [lsort -real -index 1 $keyed]
  set lower {}
  set upper {}
  set done 0
  foreach group $keyed {
    if {$done < [llength $units] / 2} {
      lappend lower $group
    } else {
      lappend upper $group
    }
    incr done [llength [lindex $group 2]]
  }
  set ordered {}
  set upward 1
  foreach group [lsort -real -index 0 $lower] {
    lassign [serpentine [lindex $group 2] 1 $upward] part upward
    lappend ordered {*}$part
  }
  foreach group [lsort -real -decreasing -index 0 $upper] {
    lassign [serpentine [lindex $group 2] 0 $upward] part upward
    lappend ordered {*}$part
  }

  # the nearest ordinary flop to each end takes its place
  set index [lsearch -exact -index 2 $ordered 1]
  if {$index < 0} {
    error "scan: a chain holds no ordinary flop to start or end on"
  }
  set ordered [linsert [lreplace $ordered $index $index] 0 [lindex $ordered $index]]
  set index [expr {[llength $ordered] - 1 - [lsearch -exact -index 2 [lreverse $ordered] 1]}]
  if {$index == 0} {
    error "scan: a chain holds one ordinary flop only"
  }
  return [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
}

# regions of equal flop count along the strip, one for each chain
set chains {}
dict for {root units} $domains {
  set share [dict get $shares $root]
  set total [dict get $flop_counts $root]
  set region {}
  set done 0
  set cut 1
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
    lappend region $unit
    incr done [llength [lindex $unit 3]]
    if {$cut < $share && $done >= round(double($cut) * $total / $share)} {
      lappend chains [list $root [order_region $region]]
      set region {}
      incr cut
    }
  }
  lappend chains [list $root [order_region $region]]
}

# port order: the APB chain first, then the others from west to east
set keyed {}
foreach chain $chains {
  set xs [lmap unit [lindex $chain 1] {lindex $unit 0}]
  set apb [expr {[string match $apb_root_pattern [lindex $chain 0]] ? 0 : 1}]
  lappend keyed [list $apb [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}] $chain]
}
set chains [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
if {![string match $apb_root_pattern [lindex $chains 0 0]]} {
  error "scan: no scan flop is clocked from the APB root ($apb_root_pattern)"
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# a net that drives nothing goes, with its drivers and what in turn drove only them
proc remove_unloaded {net} {
  global removed
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}]
    lappend removed "[$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {$input ne "NULL"} {
        remove_unloaded $input
      }
    }
  }
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN through an AND with scan_mode to
# scan_out in place of its tie. The gate holds scan_out low outside scan mode, so that the functional modes
# have no path to it and it does not toggle with the chain's last flop.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$gate_master eq "NULL" || $buffer_master eq "NULL"} {
  error "scan: no AND2x2_ASAP7_75t_R or BUFx2_ASAP7_75t_R for the scan_out gates"
}
set mode_net [[$block findBTerm scan_mode] getNet]
if {$mode_net eq "NULL"} {
  error "scan: scan_mode is not connected"
}
set removed {}
set index 0
foreach chain $chains {
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $port_in connect $previous
  }
  set flops [concat {*}[lmap unit [lindex $chain 1] {lindex $unit 3}]]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
      [$inst findITerm QN] connect $previous
    }
    incr position
  }
  set tie_net [$port_out getNet]
  $port_out disconnect
  remove_unloaded $tie_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $mode_net
  set gate_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gate_net

  # the port buffer, which the flow's port buffering leaves out on a net that case analysis holds
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gate_net
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm Y] connect $port_net
  $port_out connect $port_net
  lassign [port_location "scan_out\[$index\]"] port_x port_y
  foreach inst [list $gate $buffer] {
    $inst setLocation [expr {max($port_x, [[$block getCoreArea] xMin])}] $port_y
    $inst setPlacementStatus PLACED
  }
  lset chains $index [list [lindex $chain 0] $flops]
  incr index
}

# each chain walked back from its scan_out gate
set stitched 0
set index 0
foreach chain $chains {
  set flops [lindex $chain 1]
  set gate [$block findInst "scan_out_gate_$index"]
  set buffer [$block findInst "scan_out_buffer_$index"]
  if {$gate eq "NULL" || $buffer eq "NULL"
      || [[$buffer findITerm Y] getNet] ne [[$block findBTerm "scan_out\[$index\]"] getNet]
      || [[$buffer findITerm A] getNet] ne [[$gate findITerm Y] getNet]
      || [[$gate findITerm B] getNet] ne $mode_net} {
    error "scan: scan_out\[$index\] is not driven through its buffer and gate by scan_mode"
  }
  set net [[$gate findITerm A] getNet]
  for {set position [expr {[llength $flops] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $flops $position]
    if {[[$inst findITerm QN] getNet] ne $net} {
      error "scan: chain $index breaks at position $position ([$inst getName])"
    }
    set net [[$inst findITerm SI] getNet]
    incr stitched
  }
  if {$net ne [[$block findBTerm "scan_in\[$index\]"] getNet]} {
    error "scan: chain $index does not start at scan_in\[$index\]"
  }
  incr index
}
set scan_total [tcl::mathop::+ {*}[dict values $flop_counts]]
if {$stitched != $scan_total} {
  error "scan: $stitched flops stitched of $scan_total"
}

# report
set max_length 800
set report_file $env(FLOW_REPORTS)/scan_chains.rpt
set dbu [$block getDefUnits]

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}


set longest [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 1]}]]
set channel [open $report_file w]
puts $channel "scan chains: $chain_count, $scan_total flops, longest $longest, limit $max_length"
if {$longest > $max_length} {
  # the chains are still stitched, so that the flow goes on; the limit stands as a miss
  set miss "scan: MISS, the longest chain holds $longest flops, more than $max_length\
    ([join [dict values [dict map {root count} $flop_counts {format "%d flops on %s" $count $root}]] {, }])"
  puts $channel $miss
  puts $miss
}
puts $channel "each flop inverts (SI from the previous QN), so scan_out repeats scan_in after length cycles,\
  inverted for an odd length"
puts $channel ""
puts $channel [format "%-5s %-6s %-6s %-13s %-9s %s" chain length parity "x_um" wire_um "clock root"]
set index 0
foreach chain $chains {
  lassign $chain root flops
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set wire [distance [port_location "scan_in\[$index\]"] [[lindex $flops 0] getLocation]]
  for {set position 1} {$position < [llength $flops]} {incr position} {
    incr wire [distance [[lindex $flops $position-1] getLocation] [[lindex $flops $position] getLocation]]
  }
  incr wire [distance [[lindex $flops end] getLocation] [port_location "scan_out\[$index\]"]]
  set line [format "%-5d %-6d %-6s %5.1f..%-5.1f %-9.1f %s" $index [llength $flops] \
    [expr {[llength $flops] % 2 ? "invert" : "keep"}] [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}] [expr {double($wire) / $dbu}] $root]
  puts $channel $line
  puts "scan: $line"
  incr index
}
puts $channel ""
puts $channel "flops outside the chains: [llength $left_out]"
foreach entry $left_out {
  puts $channel "  $entry"
}
puts $channel ""
puts $channel "SE pins checked: $enable_checked, connected anew to scan_en: $enable_connected"
puts $channel "scan_out gates: $chain_count AND2 with scan_mode, which hold scan_out low outside scan mode,\
  each with a port buffer"
puts $channel "cells removed with the ties of scan_out: [llength $removed]"
foreach cell $removed {
  puts $channel "  $cell"
}
puts $channel ""
puts $channel "members from scan_in to scan_out (chain, position, instance)"
set index 0
foreach chain $chains {
  set position 0
  foreach inst [lindex $chain 1] {
    puts $channel "$index $position [$inst getName]"
    incr position
  }
  incr index
}
close $channel
puts "scan: $scan_total flops in $chain_count chains, [llength $left_out] flops outside, $enable_connected SE pins connected anew"

# netlist and DEF beside the database
regsub {\.odb(\.tmp)?$} $env(FLOW_OUT) "" stem
write_verilog $stem.v
write_def $stem.def
write_db $env(FLOW_OUT)
