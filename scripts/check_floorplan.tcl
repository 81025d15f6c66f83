set block [ord::get_db_block]
if {$block eq "NULL"} {
  read_db $env(FLOW_IN)
  set block [ord::get_db_block]
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set results {}

proc result {ok name detail} {
  global results
  lappend results [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# outline 4:1, long side east-west
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio - 4.0) <= 0.02}] outline [format "die %.3f x %.3f um, %.3f:1" $die_width $die_height $ratio]

# utilization, the starting one at the floorplan
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$env(FLOW_STAGE) eq "floorplan"} {
  result [expr {abs($utilization - 53.0) <= 1.0}] utilization [format "%.1f%% at the floorplan, 53%% planned" $utilization]
} else {
  result [expr {$utilization >= 52.0 && $utilization <= 70.0}] utilization \
    [format "%.1f%% placed, 53%% at the floorplan and room for the tree and hold buffers below 70%%" $utilization]
}

# macro row and order
set row {}
foreach inst $macros {
  lappend row [list [[$inst getBBox] xMin] $inst]
}
set row [lsort -integer -index 0 $row]
set order {}
foreach item $row {
  set inst [lindex $item 1]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- "$master $name" {
    "fakeram7_128x64 u_command.*" {lappend order command}
    "fakeram7_64x256 u_reorder.*" {lappend order reorder_pi}
    "fakeram_256x128 u_reorder.*" {lappend order reorder}
    "fakeram_256x128 u_packer.*" {lappend order packer}
    "fakeram7_64x256 u_packer.*" {lappend order packer_pi}
    default {lappend order other}
  }
}
set planned [concat {command command reorder_pi} [lrepeat 8 reorder] [lrepeat 8 packer] packer_pi]
result [expr {$order eq $planned}] macro_order [join [lsort -unique $order] " "]
set flush 0
foreach inst $macros {
  if {abs([[$inst getBBox] yMax] - [$core yMax]) <= 0.1 * $dbu} {
    incr flush
  }
}
result [expr {$flush == 20}] macro_row "$flush of 20 macros within 0.1 um of the core's north edge"

# orientation and pin channels
set south 0
foreach inst $macros {
  if {[$inst getOrient] in {MX R180}} {
    incr south
  }
}
result [expr {$south == 20}] macro_orientation "$south of 20 macros flipped so that their clock pins face south"
set channels {}
for {set i 0} {$i + 1 < [llength $row]} {incr i} {
  set west [lindex $row $i 1]
  set east [lindex $row [expr {$i + 1}] 1]
  if {[$west getOrient] eq "R180" && [$east getOrient] eq "MX" && [[$west getMaster] getName] eq [[$east getMaster] getName]} {
    lappend channels [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  }
}
set good_channels 0
foreach width $channels {
  if {$width >= 6.0 && $width <= 10.0} {
    incr good_channels
  }
}
result [expr {[llength $channels] == 9 && $good_channels == 9}] pin_channels \
  "[llength $channels] pairs facing each other across channels of [lsort -unique -real $channels] um, 9 planned at 6 to 10 um"

# clock gap
set reorder_east 0
set packer_west 1e12
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {[string match u_reorder.* [$inst getName]]} {
    set reorder_east [expr {max($reorder_east, [[$inst getBBox] xMax])}]
  } else {
    set packer_west [expr {min($packer_west, [[$inst getBBox] xMin])}]
  }
}
set clock_gap [um [expr {$packer_west - $reorder_east}]]
result [expr {$clock_gap >= 25.0}] clock_gap [format "%.2f um between the reorder and packer rows, about 30 planned" $clock_gap]

# halos: no cell within 1 um of a macro
set halo [expr {int(1.0 * $dbu)}]
set in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      incr in_halo
      break
    }
  }
}
result [expr {$in_halo == 0}] halos "$in_halo cells within 1 um of a macro"

# pin sides
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set rules {
  cmd_* top west
  rreq_* top west
  mupd_* top east
  clk_a top middle
  clk_b top middle
  rst_n top middle
  rret_* bottom reorder
  prog_* bottom packer
  apb_* left any
  scan_* left any
  pclk left any
  presetn left any
}
foreach {pattern side where} $rules {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    switch $side {
      top {set on_side [expr {$y >= [$die yMax] - 0.5 * $dbu}]}
      bottom {set on_side [expr {$y <= [$die yMin] + 0.5 * $dbu}]}
      left {set on_side [expr {$x <= [$die xMin] + 0.5 * $dbu}]}
    }
    switch $where {
      west {set placed [expr {$x < $die_middle}]}
      east {set placed [expr {$x > $die_middle}]}
      middle {set placed [expr {abs($x - $die_middle) <= 0.1 * [$die dx]}]}
      reorder {set placed [expr {$x < $reorder_east && $x < $die_middle}]}
      packer {set placed [expr {$x > $packer_west && $x > $die_middle}]}
      any {set placed 1}
    }
    set layer [[$pin getBoxes] getTechLayer]
    if {!$on_side || !$placed} {
      lappend wrong [$bterm getName]
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "pins $pattern" \
    "$count pins on the $side edge ($where), [llength $wrong] elsewhere[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}

# pin layers
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } elseif {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] signal_pin_layers "[llength $high_pins] signal pins above M7"
if {$env(FLOW_STAGE) ne "floorplan"} {
  result [expr {[dict keys $supply_layers] eq {M9}}] supply_pin_layers "supply pins on [dict keys $supply_layers]"
}

# routing layers of the flow's settings
set settings {}
foreach script [glob flow/*.tcl] {
  set channel [open $script]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)} $line -> layers]} {
      lappend settings "$script signal $layers"
      result [expr {[lindex [split $layers -] end] eq "M7"}] "routing_layers $script" "signals on $layers"
    }
    if {[regexp {define_pdn_grid.*-pins\s+(\S+)} $line -> layers]} {
      result [expr {$layers eq "M9"}] "supply_pins $script" "grid pins on $layers"
    }
  }
  close $channel
}

set failed 0
set channel [open $env(FLOW_REPORT) a]
foreach line $results {
  puts $channel "$env(FLOW_STAGE) $line"
  puts "$env(FLOW_STAGE) $line"
  if {[string match FAIL* $line]} {
    incr failed
  }
}
close $channel
if {$failed} {
  exit 1
}
