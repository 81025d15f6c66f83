source flow/setup.tcl
set ::clock_tree_built 1
read_modes {FULL LOW SHIFT} {ss ff}

# the port delays count from each scene's mean clock arrival, which a mode's constraints find only once every
# scene exists
foreach mode {FULL LOW SHIFT} {
  read_sdc -mode $mode [mode_sdc $mode]
}
set reports $env(FLOW_REPORTS)
set block [ord::get_db_block]

# the trunk, every clock net that drives no register or macro, routes at double spacing; the kit's vias are as
# narrow as its plain wires, so the router writes a wire of double width back at the plain one, without the
# rule's spacing
create_ndr -name clock_trunk -spacing *2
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
puts "global_route: $trunk_nets trunk nets at double spacing"

# the trunk on M5 and M6, signals on M2 to M7; M8 and M9 carry the supply
set_routing_layers -signal M2-M7 -clock M5-M6
# M6 carries the long east-west wires of the strip and already loses a tenth of its tracks to the supply
# straps and the trunk's wide spacing, so its routes keep a smaller reserve than the other layers
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 12
# the ECO's 6 ps and the 99th percentile of the global-route estimate's optimism near the margin
# (runs/hold_margins_01.rst)
repair_hold 10 40 20

# slews that the timing repair left over its limits
repair_design
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# the kit has no antenna rules, so this finds nothing unless the rules change
set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]
puts "global_route: $antennas antenna violations"
if {$antennas != 0} {
  error "global_route: $antennas antenna violations"
}

report_stage global_route {FULL LOW SHIFT} {ss ff}
write_db $env(FLOW_OUT)
