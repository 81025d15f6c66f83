source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# the kit's scan flops have only QN, like the flops that synthesis uses; no scan flop has a reset pin,
# so the reset synchronizers and the clock-root control flops (DFFASRHQN) keep their cells
set scan_twin {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# flops clocked straight from a clock port sit ahead of the clock root and stay out of the chains
set root_clock_nets {}
foreach port {clk_a clk_b pclk scan_clk} {
  lappend root_clock_nets [[$block findBTerm $port] getNet]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] in $root_clock_nets} {
    incr kept
    continue
  }
  # a new cell under the old name, since the scan twin has more pins
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect $data
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect $scan_enable

  # until the chains are stitched, the shift input repeats the data input
  [$inst findITerm SI] connect $data
  incr swapped
}

# flops left out
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![string match SDFH* [$master getName]]} {
    dict incr unswapped [$master getName]
  }
}
puts "scan: $swapped flops swapped, $kept ahead of the clock root kept"
dict for {master count} $unswapped {
  puts "scan: kept $count $master"
}

global_connect
write_db $env(FLOW_OUT)
