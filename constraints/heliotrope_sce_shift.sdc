# SHIFT at 1.2 GHz: scan_clk drives every scan flop
set sce_grade 1200
set sce_mode SHIFT
source [file join [file dirname [info script]] heliotrope_sce_clocks.sdc]
source [file join [file dirname [info script]] heliotrope_sce_ports.sdc]
