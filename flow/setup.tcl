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

# modes, each in a scene of each corner: the slow corner (ss) times setup and hold, the fast one (ff) hold;
# the fakeram views are typical only and serve both
proc read_modes {modes {corners ss}} {
  global env
  set libraries [dict create ss $env(SLOW_LIBS) ff $env(FAST_LIBS)]
  if {"ff" in $corners} {
    foreach library $env(FAST_LIBS) {
      read_liberty $library
    }
  }
  foreach mode $modes {
    read_sdc -mode $mode constraints/heliotrope_sce_[string tolower $mode].sdc
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $libraries $corner] $env(MACRO_LIBS)]
    }
  }
}

# setup and hold of each scene into the stage's report, worst paths after the table
proc report_stage {stage modes corners} {
  global env
  set file $env(FLOW_REPORTS)/${stage}_timing.rpt
  set channel [open $file w]
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      set line [format "%s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      if {$corner eq "ss"} {
        report_checks -scenes $scene -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 >> $file
        report_checks -scenes $scene -path_delay max -group_path_count 2 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
      }
      report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1 >> $file
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(FLOW_REPORTS)/${stage}_limits.rpt
}

# timing of the routed block: the parasitics for every scene, then the constraints again, since the port delays
# count from each scene's mean clock arrival
proc read_routed {modes corners spef} {
  set ::clock_tree_built 1
  read_modes $modes $corners
  foreach mode $modes {
    foreach corner $corners {
      read_spef -corner ${mode}_$corner $spef
    }
  }
  foreach mode $modes {
    read_sdc -mode $mode constraints/heliotrope_sce_[string tolower $mode].sdc
  }
}

# hold repair: the kit's hold cells join the buffers for this repair alone, so that an end gets the delay
# that it lacks in one or two cells, of the size that delay calls for; RVT, since it gives the most delay for
# the area
set ::hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {margin max_percent} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $max_percent
  set_dont_use $::hold_cells
}

# settings of the layout tool in use, which the make include names
if {[info exists env(FLOW_HOOKS)] && $env(FLOW_HOOKS) ne ""} {
  source $env(FLOW_HOOKS)
}
