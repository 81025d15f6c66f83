read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(FLOW_DEF)

# without the supply grid, which hides the cells
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(FLOW_PNG)
