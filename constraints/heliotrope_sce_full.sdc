# FULL at 1.2 GHz: clk_a drives the core
set sce_grade 1200
set sce_mode FULL
source [file join [file dirname [info script]] heliotrope_sce_clocks.sdc]
source [file join [file dirname [info script]] heliotrope_sce_ports.sdc]
