read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(FLOW_DEF)

# without the supply grid, which hides the cells
set width 2400
if {[info exists env(FLOW_PNG_WIDTH)]} {
  set width $env(FLOW_PNG_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(FLOW_PNG)
