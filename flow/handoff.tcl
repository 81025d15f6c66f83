set design $env(FLOW_TOP)
set platform $env(PLATFORM_DIR)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

# one corner a session, since a second corner loaded would give every arc of the model the slow delays;
# the fakeram views are typical only and serve both corners
if {[info exists env(HANDOFF_CORNER)]} {
  set corner $env(HANDOFF_CORNER)
  set libraries [dict create SS $env(SLOW_LIBS) FF $env(FAST_LIBS)]
  foreach library [concat [dict get $libraries $corner] $env(MACRO_LIBS)] {
    read_liberty $library
  }
}

read_db $env(FLOW_IN)
set block [ord::get_db_block]

# number of lines of a view that match a pattern
proc count_lines {file pattern} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [regexp -all -line $pattern $text]
}

# abstract and netlist
if {[info exists env(HANDOFF_LEF)]} {
  # every metal layer of the block is in use, so each is closed over the die except the pins
  write_abstract_lef -bloat_occupied_layers $env(HANDOFF_LEF)

  # the abstract keeps every signal and supply pin of the DEF, each with its metal, and has obstructions
  set ports [llength [$block getBTerms]]
  set pins [count_lines $env(HANDOFF_LEF) {^\s*PIN\s+\S+\s*$}]
  set drawn [count_lines $env(HANDOFF_LEF) {^\s*PIN\s+\S+\s*\n(\s*(DIRECTION|USE|SHAPE)\s[^\n]*\n)*\s*PORT\s*\n\s*LAYER\s+\S+\s*;\s*\n\s*(RECT|POLYGON)\s}]
  puts "abstract: $pins pins, $drawn with metal, for $ports ports"
  if {$pins != $ports || $drawn != $ports} {
    error "abstract: $pins pins and $drawn with metal in $env(HANDOFF_LEF), but the block has $ports ports"
  }
  if {[count_lines $env(HANDOFF_LEF) {^\s*OBS\s*$}] != 1} {
    error "abstract: $env(HANDOFF_LEF) has no obstructions"
  }

  # cells with supply pins alone (taps, fillers) have no function, so the netlist leaves them out
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $env(HANDOFF_NETLIST)
}

# parasitics and timing model of the corner
if {[info exists env(HANDOFF_CORNER)]} {
  # the kit has one set of extraction rules, the flow's, so both corners get the same wires
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $env(HANDOFF_SPEF)

  # the mode's constraints without the ports' driving cells, whose delay the model would add to every arc,
  # then the wires, since a load set after them is timed wrongly until they are read again
  set ::clock_tree_built 1
  read_sdc $env(HANDOFF_SDC)
  read_spef $env(HANDOFF_SPEF)
  report_checks -path_delay min_max -format end -digits 1
  set mode $env(HANDOFF_MODE)
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $env(HANDOFF_LIB)

  puts "timing model $mode $corner: [count_lines $env(HANDOFF_LIB) {^\s*pin\s*\(}] pins"
}
