source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# taps
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_pitch 50.0

# the outline frozen with the RTL; the specification's floorplan section derives it at 53% and 4:1
set die_width 501.390
set die_height 125.280
set m 2.16
set core_width 497.070
set core_height 120.960

# macro row
set channel 8.0
set back_gap 1.08
set clock_gap 30.0
set halo 1.08

# macros by master and unit
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# neighbors of a macro
proc neighbors {name} {
  set inst [[ord::get_db_block] findInst $name]
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    foreach other [$net getITerms] {
      dict set found [[$other getInst] getName] 1
    }
  }
  dict unset found $name
  return $found
}

# the two macros of a pair share their write data or read multiplexers, so each is paired with the macro
# that shares most neighbors with it
proc pair_macros {names} {
  set pairs {}
  while {[llength $names] > 1} {
    set first [lindex $names 0]
    set mine [neighbors $first]
    set partner ""
    set most -1
    foreach other [lrange $names 1 end] {
      set shared 0
      foreach key [dict keys [neighbors $other]] {
        if {[dict exists $mine $key]} {
          incr shared
        }
      }
      if {$shared > $most} {
        set partner $other
        set most $shared
      }
    }
    lappend pairs [list $first $partner]
    set names [lsearch -all -inline -not -exact [lrange $names 1 end] $partner]
    puts "pair $first $partner: $most shared neighbors"
  }
  return $pairs
}

set command_macros [find_macros fakeram7_128x64 u_command.*]
set reorder_pi [find_macros fakeram7_64x256 u_reorder.*]
set reorder_data [find_macros fakeram_256x128 u_reorder.*]
set packer_data [find_macros fakeram_256x128 u_packer.*]
set packer_pi [find_macros fakeram7_64x256 u_packer.*]
foreach {unit count} {command_macros 2 reorder_pi 1 reorder_data 8 packer_data 8 packer_pi 1} {
  if {[llength [set $unit]] != $count} {
    error "floorplan: $unit has [llength [set $unit]] macros, not $count"
  }
}

# the row as items: macro, orientation and the space before it; R180 turns the pins east, MX keeps them west,
# and both put the clock and address pins at the south end
set row {}
lappend row [list [lindex $command_macros 0] R180 west]
lappend row [list [lindex $command_macros 1] MX $channel]
lappend row [list [lindex $reorder_pi 0] MX $channel]
set gap $back_gap
foreach pair [pair_macros $reorder_data] {
  lappend row [list [lindex $pair 0] R180 $gap]
  lappend row [list [lindex $pair 1] MX $channel]
  set gap $back_gap
}
set gap $clock_gap
foreach pair [pair_macros $packer_data] {
  lappend row [list [lindex $pair 0] R180 $gap]
  lappend row [list [lindex $pair 1] MX $channel]
  set gap $back_gap
}
lappend row [list [lindex $packer_pi 0] MX $channel]

# row width
set row_width 0.0
foreach item $row {
  lassign $item name orientation space
  set master [[$block findInst $name] getMaster]
  set row_width [expr {$row_width + [$master getWidth] / double($dbu)}]
  if {$space ne "west"} {
    set row_width [expr {$row_width + $space}]
  }
}

# the row, its halos and the logic band under it must fit the frozen core
set least_margin 2.0
set least_band 30.0
set tallest 0.0
foreach item $row {
  set tallest [expr {max($tallest, [[[$block findInst [lindex $item 0]] getMaster] getHeight] / double($dbu))}]
}
set band [expr {$core_height - $tallest - $halo}]
if {$row_width + 2 * $least_margin > $core_width} {
  error [format "floorplan: the macro row of %.2f um and its margins do not fit the core width of %.3f um" \
    $row_width $core_width]
}
if {$band < $least_band} {
  error [format "floorplan: the logic band under the row is %.2f um high, under %.1f um" $band $least_band]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.1f%% of the core before taps" \
  $cell_area $macro_area [expr {100.0 * $utilization}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, row of macros %.2f um, band %.2f um" \
  $die_width $die_height $core_width $core_height $row_width $band]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# place the row flush north
set core_top [expr {$m + $core_height}]
set x [expr {$m + ($core_width - $row_width) / 2.0}]
set macro_bottom $core_top
foreach item $row {
  lassign $item name orientation space
  if {$space ne "west"} {
    set x [expr {$x + $space}]
  }
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  # place_macro puts the pins on tracks, which may lift the macro past the core
  set y [expr {$core_top - $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  while {[[[$block findInst $name] getBBox] yMax] > [[$block getCoreArea] yMax]} {
    set y [expr {$y - 0.048}]
    [$block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  set macro_bottom [expr {min($macro_bottom, $y)}]
  set x [expr {$x + $width}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows around the macros, with a halo, and taps; rows in the pin channels are short, so each gets a tap of its own
tapcell -distance [expr {$tap_pitch / 2.0}] -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# unit spans in um
proc span {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low 1e12
  set high -1e12
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set low [expr {min($low, [$box xMin] / double($dbu))}]
    set high [expr {max($high, [$box xMax] / double($dbu))}]
  }
  return [list $low $high]
}
lassign [span [concat $command_macros $reorder_pi $reorder_data]] west_low west_high
lassign [span $reorder_data] reorder_low reorder_high
lassign [span $packer_data] packer_low packer_high
lassign [span [concat $packer_data $packer_pi]] east_low east_high
set clock_middle [expr {($reorder_high + $packer_low) / 2.0}]

# the FTL's and the backend's halves end at the middle of the die
set die_middle [expr {$die_width / 2.0}]
set west_high [expr {min($west_high, $die_middle - 1.0)}]
set reorder_high [expr {min($reorder_high, $die_middle - 1.0)}]
set east_low [expr {max($east_low, $die_middle + 1.0)}]
set packer_low [expr {max($packer_low, $die_middle + 1.0)}]
set band_top [expr {$macro_bottom - $halo}]

# pins: north for the FTL, south for the flash backend, west for APB and scan
set north_west [get_ports {cmd_* rreq_*}]
set north_east [get_ports {mupd_*}]
set south_reorder [get_ports {rret_*}]
set south_packer [get_ports {prog_*}]
set west_ports [get_ports {apb_* scan_* pclk presetn}]
set clock_ports [get_ports {clk_a clk_b rst_n}]
set pin_regions [list \
  $north_west top $west_low $west_high \
  $north_east top $east_low $east_high \
  $clock_ports top [expr {$clock_middle - 5.0}] [expr {$clock_middle + 5.0}] \
  $south_reorder bottom $reorder_low $reorder_high \
  $south_packer bottom $packer_low $packer_high \
  $west_ports left $m $band_top]

# Every release keeps release 1.2's pins, so each pin gets the shape that the committed pin order gives it, at
# the die edge, and must lie in its region. The depth into the die is the one that release 1.2's pins have.
set pin_depth [dict create M4 0.084 M5 0.084 M7 0.069]
set pin_order [dict create]
foreach {side edge} {top north bottom south left west} {
  set channel [open [file join $env(FLOW_PIN_ORDER) pin_order_$edge.txt]]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
      continue
    }
    if {[llength $line] != 7} {
      error "floorplan: pin order line not read: $line"
    }
    lassign $line position layer width direction bus bit name
    dict set pin_order $name [list $side $position $layer $width]
  }
  close $channel
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
set placed 0
foreach {ports side low high} $pin_regions {
  foreach port $ports {
    set name [get_name $port]
    if {![dict exists $pin_order $name]} {
      error "floorplan: $name is not in the committed pin order"
    }
    lassign [dict get $pin_order $name] pin_side position layer width
    if {$pin_side ne $side || $position < $low || $position > $high} {
      error "floorplan: $name at $position um on the $pin_side edge, outside its region $side $low to $high"
    }
    set depth [dict get $pin_depth $layer]
    set along_low [dbu [expr {$position - $width / 2.0}]]
    set along_high [dbu [expr {$position + $width / 2.0}]]
    switch $side {
      top {
        set box [list $along_low [dbu [expr {$die_height - $depth}]] $along_high [dbu $die_height]]
      }
      bottom {
        set box [list $along_low 0 $along_high [dbu $depth]]
      }
      left {
        set box [list 0 $along_low [dbu $depth] $along_high]
      }
    }
    set bterm [$block findBTerm $name]
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus FIRM
    incr placed
  }
}
set ports [llength [get_ports *]]
if {$placed != $ports || $placed != [dict size $pin_order]} {
  error "floorplan: $placed pins placed, for $ports ports and [dict size $pin_order] pins in the committed order"
}
puts "floorplan: $placed pins placed from the committed pin order"

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

report_design_area
write_db $env(FLOW_OUT)
