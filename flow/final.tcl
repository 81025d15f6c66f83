source flow/setup.tcl
set block [ord::get_db_block]

# fill every row with fillers of each threshold, whose wells the rows follow, then tie every supply pin
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# database, DEF and netlist for sign-off, written before any extraction
regsub {\.odb(\.tmp)?$} $env(FLOW_OUT) "" stem
write_def $stem.def
write_verilog $stem.v
write_db $env(FLOW_OUT)
