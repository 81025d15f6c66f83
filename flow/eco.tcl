source flow/setup.tcl
set reports $env(FLOW_REPORTS)
set block [ord::get_db_block]

# timing of the routed wires in every mode at both corners, from the parasitics of the routed DEF that
# flow/extract.tcl writes with the engine and settings of sign-off's extraction
regsub {\.odb$} $env(FLOW_IN) .spef spef
read_routed {FULL LOW SHIFT} {ss ff} $spef
report_stage eco_before {FULL LOW SHIFT} {ss ff}

# placement and masters before the repair, to find the nets that it touches
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# hold after routing. The block keeps 6 ps at FF because flat timing at the chip reads hold inside a block a
# few ps worse than alone. With sign-off's extraction this session reads hold within 0.2 ps of sign-off; the
# repair aims 1 ps further, so that no end lands on the 6 ps by the rounding of either.
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -start_incremental
repair_hold 7 2 20
detailed_placement
check_placement -verbose

# every net of an added, resized or moved cell is routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# the router's own check of the finished wires; each marker in its report starts with "violation type"
detailed_route -check_only -output_drc $reports/eco_drc_check.rpt
set channel [open $reports/eco_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations violations left"
write_db $env(FLOW_OUT)
