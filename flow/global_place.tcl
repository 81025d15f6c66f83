source flow/setup.tcl
read_modes {FULL LOW}
set_routing_layers -signal M2-M7 -clock M4-M7

# the logic band holds about a fifth of its rows in cells; a moderate density keeps each unit near its macros
global_placement -timing_driven -routability_driven -density 0.6

# DEF and netlist beside the database
regsub {\.odb(\.tmp)?$} $env(FLOW_OUT) "" stem
write_def $stem.def
write_verilog $stem.v
write_db $env(FLOW_OUT)
