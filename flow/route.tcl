source flow/setup.tcl
set reports $env(FLOW_REPORTS)

# the router reads the timing to order and space the nets
set ::clock_tree_built 1
read_modes {FULL LOW} ss
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# the router's own check of the finished wires; each marker in its report starts with "violation type"
detailed_route -check_only -output_drc $reports/route_drc_check.rpt
set channel [open $reports/route_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations violations left"

# DEF beside the database, for the extraction that the hold ECO reads
regsub {\.odb(\.tmp)?$} $env(FLOW_OUT) "" stem
write_def $stem.def
write_db $env(FLOW_OUT)
