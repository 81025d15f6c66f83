# the flow's own constraints: FULL at 1.3 GHz, the tightest mode of the faster grade, for the steps that take one
# mode
set sce_grade 1300
set sce_mode FULL
source [file join [file dirname [info script]] heliotrope_sce_clocks.sdc]
source [file join [file dirname [info script]] heliotrope_sce_ports.sdc]

# synthesis sees no wires of the strip, so its logic is built with 5% more late delay than sign-off derates
if {!$::clock_tree_built} {
  set_timing_derate -late 1.10 -cell_delay
}
