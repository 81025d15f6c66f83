source flow/setup.tcl
# SHIFT is among the tree builder's scenes, since scan_clk drives the APB tree and the core tree alike there and
# the builder then brings the APB registers to the core's latency on the scan branch
read_modes {FULL LOW SHIFT} {ss ff}
set_routing_layers -signal M2-M7 -clock M5-M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $env(FLOW_REPORTS)

# root beside the clock pins, at the north end of the gap between the reorder and packer rows
set root_cells {
  u_control.u_clock_root.u_gate_a.u_cell
  u_control.u_clock_root.u_gate_b.u_cell
  u_control.u_clock_root.u_gate_scan.u_cell
  u_control.u_clock_root.u_core_or.u_cell
}
set pin_x 0
foreach port {clk_a clk_b} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / 2.0}]
}
set root_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 4.0}]
set offset -3.0
foreach name $root_cells {
  place_inst -name $name -location [list [expr {$pin_x + $offset}] $root_y]
  set offset [expr {$offset + 1.5}]
}

# scan_clk enters at the west end and reaches the scan gate at the root through a port buffer and five repeaters
# on the straight line between them; a repeater that falls on a macro moves to the macro's nearer edge
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_x [expr {[$scan_box xMax] / double($dbu) + 1.0}]
set scan_y [expr {([$scan_box yMin] + [$scan_box yMax]) / 2.0 / $dbu}]
insert_buffer -net scan_clk -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $scan_x $scan_y] \
  -buffer_name scan_clock_port -net_name scan_clock_port
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set scan_gate_pin [get_pins u_control.u_clock_root.u_gate_scan.u_cell/CLK]
set repeaters 5
for {set index 1} {$index <= $repeaters} {incr index} {
  set share [expr {double($index) / ($repeaters + 1)}]
  set x [expr {$scan_x + $share * ($pin_x - $scan_x)}]
  set y [expr {$scan_y + $share * ($root_y - $scan_y)}]
  foreach box $macro_boxes {
    set bottom [expr {[$box yMin] / double($dbu) - 2.0}]
    set top [expr {[$box yMax] / double($dbu) + 2.0}]
    if {$x > [$box xMin] / double($dbu) - 2.0 && $x < [$box xMax] / double($dbu) + 2.0 && $y > $bottom && $y < $top} {
      set y [expr {$y - $bottom < $top - $y ? $bottom : $top}]
    }
  }
  insert_buffer -load_pins $scan_gate_pin -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name scan_clock_repeater -net_name scan_clock_repeater
}

# the enable synchronizers of the root are clocked by the ports ahead of the root and need no balance against
# the core, so they leave the port nets while the tree is built and hang on buffers of their own afterwards
set sync_clocks {}
foreach port {clk_a clk_b} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      dict lappend sync_clocks $port $iterm
      $iterm disconnect
    }
  }
}

# the macros' clock pins leave the net while the tree is built, so that the tree builder does not give them a
# tree of their own; each is hung on the register tree afterwards
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# the clock gates of the units drive up to 500 registers each from the middle of the tree, so they take the
# strongest SLVT gate of the same pins
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $root_cells [$inst getName]] < 0
      && ![string match u_control.u_clock_root.* [$inst getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement
estimate_parasitics -placement

# tree wires priced as the M5 and M6 wires that carry them
set_wire_rc -clock -layers {M6 M5}

# SLVT tree cells; skew bounded, since the builder otherwise spends skew on timing
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -max_skew 60 -apply_ndr none
report_cts -out_file $reports/cts.rpt

# the builder puts a buffer on each clock port ahead of the root gate; without it the port drives the root gate
# itself, which takes one buffer out of every path of the tree
set port_buffers {}
foreach port {clk_a clk_b} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
}
puts "cts: port buffers removed: $port_buffers"
if {[llength $port_buffers]} {
  remove_buffers [get_cells $port_buffers]
}

# synchronizers back on their ports, through one buffer beside the root gates and one beside the flops
dict for {port iterms} $sync_clocks {
  set net [[$block findBTerm $port] getNet]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm connect $net
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_SL -location [list $pin_x [expr {$root_y - 1.0}]] \
    -buffer_name clock_sync_port_$port -net_name clock_sync_port_$port
  insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [expr {$sum_x / double([llength $iterms]) / $dbu}] [expr {$sum_y / double([llength $iterms]) / $dbu}]] \
    -buffer_name clock_sync_$port -net_name clock_sync_$port
  puts "cts: [llength $iterms] synchronizer flops of $port behind their own buffers"
}

# root trim. The neighbours are balanced to release 1.3's mean arrival at the port registers. The builder's
# root buffer loads the root OR3's 60 um wire with the large input of a BUFx24, and a BUFx10 in its place delays
# every sink alike, so that this netlist's tree reaches the four means within their window and keeps its skew
# (runs/neighbours_02.rst).
set root_net [[[$block findInst u_control.u_clock_root.u_core_or.u_cell] findITerm Y] getNet]
set root_buffer ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  error "cts: no root buffer behind the root OR3"
}
replace_cell [$root_buffer getName] BUFx10_ASAP7_75t_SL
detailed_placement
estimate_parasitics -placement

# nets of the register tree one level above its leaves: behind the root, not behind a unit's clock gate, and
# driving a buffer whose net clocks at least four scan flops
proc clocks_flops {net} {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  expr {$flops >= 4}
}
set parents {}
set front [list $root_net]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        lappend next $output
        if {[clocks_flops $output]} {
          dict set parents $net 1
        }
      }
    }
  }
  set front $next
}

# each macro clock pin (25 fF, as much as 40 flops) is driven through two buffers of its own from the net that
# feeds the nearest of those nets: one beside that net's driver, one below the macro, so that the macro is
# clocked like the registers beside it and no upper net carries a long branch
set index 0
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach net [dict keys $parents] {
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  # a macro far from the tree starts one level higher, since its long branch costs about one buffer's delay
  set upper_driver [[$best getFirstOutput] getInst]
  if {$best_distance > 40.0 * $dbu} {
    set upper_driver [[[[$upper_driver findITerm A] getNet] getFirstOutput] getInst]
  }
  $iterm connect [[$upper_driver findITerm A] getNet]
  lassign [$upper_driver getLocation] ux uy
  set pin [get_pins [$macro getName]/clk]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pin \
    -location [list [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}]] \
    -buffer_name clock_macro_upper_$index -net_name clock_macro_upper_$index
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {[[$macro getBBox] yMin] / double($dbu) - 2.0}]] \
    -buffer_name clock_macro_$index -net_name clock_macro_$index
  puts [format "cts: %s clock from %s, %.1f um from the nearest pin of %s" [$macro getName] \
    [[[$upper_driver findITerm A] getNet] getName] [expr {$best_distance / double($dbu)}] [$best getName]]
  incr index
}
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
foreach mode {FULL LOW SHIFT} {
  read_sdc -mode $mode [mode_sdc $mode]
}
estimate_parasitics -placement

# macro clocks ahead of their write registers. The macros hold 50 ps at every input, and a macro clocked with
# its write registers lacked up to 36 ps of hold at FF before repair, a hold cell or two on each of 1,404
# inputs, while its write paths had 168 ps of setup or more at SS (runs/macro_clock_01.rst). Each macro's
# chain of two buffers therefore moves up the tree, a level at a time, until its clock at FF arrives at least
# macro_lead ahead of the earliest register that writes it. No macro may arrive earlier at SS than the latest
# register less macro_skew_floor, which keeps the skew limit of 80 ps, macros counted, with room for routing.
set macro_lead 22.0
set macro_skew_floor 60.0

proc clock_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "cts: no arrival of $clock at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

# registers that write a macro, found back from its inputs through the logic between
proc write_registers {macro} {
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

# latest register of the core tree at SS
set latest 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {![catch {clock_arrival [get_pins [$inst getName]/CLK] FULL_ss clk_a} time] && $time > $latest} {
    set latest $time
  }
}
set floor [expr {$latest - $macro_skew_floor}]
puts [format "cts: latest register at SS %.1f ps, no macro before %.1f ps" $latest $floor]

# each macro's target from its write registers
set targets {}
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  set earliest 1e9
  foreach register [write_registers $macro] {
    set earliest [expr {min($earliest, [clock_arrival [get_pins $register/CLK] FULL_ff clk_a])}]
  }
  dict set targets [$macro getName] [expr {$earliest - $macro_lead}]
}

# a level a pass for each macro still late, since the chains that share a tap slow it as they join; a move
# that puts the macro before the floor at SS, or gains less than 3 ps at FF because the longer wire eats the
# level, is taken back and that macro stays
set held {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set moves 0
  foreach iterm $macro_clocks {
    set name [[$iterm getInst] getName]
    set clock_pin [get_pins $name/clk]
    if {[dict exists $held $name] || [clock_arrival $clock_pin FULL_ff clk_a] <= [dict get $targets $name]} {
      continue
    }

    # the chain: lower buffer below the macro, upper buffer at its tap on the tree
    set upper [[[[[$iterm getNet] getFirstOutput] getInst] findITerm A] getNet]
    set upper_buffer [[$upper getFirstOutput] getInst]
    set tap [[$upper_buffer findITerm A] getNet]
    set tap_driver [[$tap getFirstOutput] getInst]
    if {![string match BUF* [[$tap_driver getMaster] getName]]} {
      dict set held $name 1
      continue
    }

    # one level up: the net ahead of the tap's driver, the upper buffer beside that driver
    set before [clock_arrival $clock_pin FULL_ff clk_a]
    set old_location [$upper_buffer getLocation]
    [$upper_buffer findITerm A] disconnect
    [$upper_buffer findITerm A] connect [[$tap_driver findITerm A] getNet]
    $upper_buffer setLocation {*}[$tap_driver getLocation]
    estimate_parasitics -placement
    if {[clock_arrival $clock_pin FULL_ss clk_a] < $floor || [clock_arrival $clock_pin FULL_ff clk_a] > $before - 3.0} {
      [$upper_buffer findITerm A] disconnect
      [$upper_buffer findITerm A] connect $tap
      $upper_buffer setLocation {*}$old_location
      estimate_parasitics -placement
      dict set held $name 1
      continue
    }
    incr moves
  }
  puts "cts: macro clock pass $pass, $moves chains moved up a level"
  if {$moves == 0} {
    break
  }
}
foreach iterm $macro_clocks {
  set name [[$iterm getInst] getName]
  puts [format "cts: %s clock %.1f ps at FF, target %.1f ps, %.1f ps at SS" $name \
    [clock_arrival [get_pins $name/clk] FULL_ff clk_a] [dict get $targets $name] [clock_arrival [get_pins $name/clk] FULL_ss clk_a]]
}
detailed_placement
estimate_parasitics -placement

# setup at the slow corner, hold at both in every mode; the hold margin is the ECO's 6 ps and the 95th
# percentile of the placement estimate's optimism near the margin (runs/hold_margins_01.rst)
repair_timing -setup -setup_margin 12
repair_hold 8 40 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts {FULL LOW SHIFT} {ss ff}
write_db $env(FLOW_OUT)
