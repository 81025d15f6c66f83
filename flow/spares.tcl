source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the set of one cluster: {kind master count}. The 2:1 select is an AO22 with one inverter for the select.
set cluster_cells {
  inv INVx2_ASAP7_75t_R 4
  nand2 NAND2x1_ASAP7_75t_R 3
  nor2 NOR2x1_ASAP7_75t_R 3
  aoi22 AOI22x1_ASAP7_75t_R 2
  oai22 OAI22x1_ASAP7_75t_R 2
  ao22 AO22x1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 2
  flop SDFHx1_ASAP7_75t_R 2
}
set tie_master TIELOx1_ASAP7_75t_R
set tie_fanout 10

# clusters of each unit, in proportion to its logic
set unit_clusters {control 2 command 4 reorder 6 realigner 6 packer 4 map_update 2}

# x span of a set of macros in um
proc macro_span {pattern masters} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low 1e12
  set high -1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters || ![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set low [expr {min($low, [$box xMin] / double($dbu))}]
    set high [expr {max($high, [$box xMax] / double($dbu))}]
  }
  if {$low > $high} {
    error "spares: no macro matches $pattern"
  }
  return [list $low $high]
}

# unit spans along the band, from the macros that each unit owns; the realigner fills the clock gap and the
# halves of the reorder and packer rows next to it, and the control block the west end up to the command unit
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set command [macro_span u_command.* fakeram7_128x64]
set reorder [macro_span u_reorder.* fakeram_256x128]
set packer [macro_span u_packer.* fakeram_256x128]
set map_update [macro_span u_packer.* fakeram7_64x256]
set reorder_middle [expr {([lindex $reorder 0] + [lindex $reorder 1]) / 2.0}]
set packer_middle [expr {([lindex $packer 0] + [lindex $packer 1]) / 2.0}]
set spans [dict create \
  control [list $core_west [lindex $command 0]] \
  command $command \
  reorder [list [lindex $reorder 0] $reorder_middle] \
  realigner [list $reorder_middle $packer_middle] \
  packer [list $packer_middle [lindex $packer 1]] \
  map_update $map_update]

# the band ends at the lowest macro's halo
set band_top 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] / double($dbu) - 1.08)}]
  }
}
set band_height [expr {$band_top - $core_south}]

# rows by their lower edge, each with its occupied x ranges in dbu
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# the first free, legal x at or after x in the row at y for a cell of the given width, or -1
proc free_x {y x width} {
  global rows occupied
  if {![dict exists $rows $y]} {
    return -1
  }
  set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  foreach segment [lsort -integer -index 0 [dict get $rows $y]] {
    lassign $segment low high
    set start [expr {max($x, $low)}]
    set moved 1
    while {$moved && $start + $width <= $high} {
      set moved 0
      foreach range $taken {
        lassign $range left right
        if {$start < $right && $start + $width > $left} {
          set start $right
          set moved 1
        }
      }
    }
    if {$start + $width <= $high} {
      return $start
    }
  }
  return -1
}

proc row_orient {y} {
  global rows
  return [lindex [dict get $rows $y] 0 2]
}

# a cluster is packed into rows from its corner, at most this wide
set site [expr {round(0.054 * $dbu)}]
set row_pitch [expr {round(0.27 * $dbu)}]
set cluster_width [expr {round(6.0 * $dbu)}]
set row_ys [lsort -integer [dict keys $rows]]

proc place_cell {inst corner_x corner_y} {
  global cursor_x cursor_y cluster_width row_pitch site occupied
  set width [[$inst getMaster] getWidth]
  for {set attempt 0} {$attempt < 40} {incr attempt} {
    set x [free_x $cursor_y $cursor_x $width]
    if {$x >= 0 && $x + $width <= $corner_x + $cluster_width} {
      $inst setOrient [row_orient $cursor_y]
      $inst setLocation $x $cursor_y
      $inst setPlacementStatus FIRM
      dict lappend occupied $cursor_y [list $x [expr {$x + $width}]]
      set cursor_x [expr {$x + $width}]
      return
    }
    set cursor_y [expr {$cursor_y + $row_pitch}]
    set cursor_x $corner_x
  }
  error "spares: no room for [$inst getName] near [expr {$corner_x / 1000.0}] [expr {$corner_y / 1000.0}] um"
}

# clusters: spread along each unit's span, alternately in the middle and the top of the band, where the logic is
set spare_count 0
set tie_count 0
set flop_count 0
set index 0
dict for {unit count} $unit_clusters {
  lassign [dict get $spans $unit] low high
  for {set number 0} {$number < $count} {incr number} {
    set x [expr {$low + ($number + 0.5) * ($high - $low) / $count}]
    set y [expr {$core_south + (($index % 2 == 0) ? 0.55 : 0.85) * $band_height}]
    incr index
    set corner_x [expr {round($x * $dbu / $site) * $site}]
    set corner_y [lindex $row_ys 0]
    foreach row_y $row_ys {
      if {$row_y <= $y * $dbu} {
        set corner_y $row_y
      }
    }
    set cursor_x $corner_x
    set cursor_y $corner_y
    set prefix spare_${unit}_$number

    # spare cells, and their input pins
    set inputs {}
    foreach {kind master_name amount} $cluster_cells {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      for {set copy 0} {$copy < $amount} {incr copy} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
        place_cell $inst $corner_x $corner_y
        incr spare_count
        if {$kind eq "flop"} {
          incr flop_count
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$inst findITerm [$mterm getName]]
          }
        }
      }
    }

    # inputs held low by tie cells of the cluster
    set master [[ord::get_db] findMaster $tie_master]
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
      set tie [odb::dbInst_create $block $master ${prefix}_tie_$tie_count]
      place_cell $tie $corner_x $corner_y
      set net [odb::dbNet_create $block ${prefix}_low_$tie_count]
      [$tie findITerm L] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      incr tie_count
    }
  }
}

# the repairs leave the spares and their ties as they are
global_connect
set placed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr placed
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $spare_count spare cells ($flop_count flops) and $tie_count tie cells in $index clusters, $placed placed"
# the rows are legal by construction; the first detailed placement checks them with the rest
write_db $env(FLOW_OUT)
