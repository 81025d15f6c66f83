# the layout tool's hold repair also pads ends that meet the margin narrowly, up to a share of the area;
# -hold_missed_only keeps it to the ends under the margin
proc repair_hold {margin max_percent setup_margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -hold_missed_only \
    -max_buffer_percent $max_percent
  set_dont_use $::hold_cells
}
