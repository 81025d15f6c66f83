read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(FLOW_DEF)

# the libraries set the units of the kit's wire values
foreach library [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $library
}

# via resistance of the kit's wire values; the technology LEF gives the cuts none, and the rules file has no vias
source $env(PLATFORM_DIR)/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "extract: [$layer getName] [$layer getResistance] ohm"
  }
}

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(FLOW_SPEF)
