set design $env(FLOW_TOP)
set platform $env(PLATFORM_DIR)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

# slow corner, macros last
foreach library [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $library
}

# design
if {[file extension $env(FLOW_IN)] eq ".odb"} {
  read_db $env(FLOW_IN)
} else {
  read_verilog $env(FLOW_IN)
  link_design $design
}

# wires of the kit, and M8 and M9, which the kit gives no resistance
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells that no step may add: the weakest sizes, scan flops and clock gates, flops of other thresholds
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFLQ* DFFHQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# modes, each in a scene of the slow corner
proc read_modes {modes} {
  global env
  foreach mode $modes {
    read_sdc -mode $mode constraints/heliotrope_sce_[string tolower $mode].sdc
    define_scene ${mode}_ss -mode $mode -liberty [concat $env(SLOW_LIBS) $env(MACRO_LIBS)]
  }
}

