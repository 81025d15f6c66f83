# checks the scan and threshold-voltage targets of the routed block
# usage: tclsh scripts/check_targets.tcl SCAN_REPORT DEF

lassign $argv scan_report def_file
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "targets PASS $name: $detail"
  } else {
    puts "targets FAIL $name: $detail"
    incr failures
  }
}

# scan chains: 16 chains of at most 800 flops, the APB root on a chain of its own
set chan [open $scan_report]
set lines [split [read $chan] "\n"]
close $chan

set chains {}
foreach line $lines {
  if {[regexp {^(\d+)\s+(\d+)\s+(keep|invert)\s+\S+\s+\S+\s+(\S+)$} $line -> chain length parity root]} {
    dict set chains $chain [list $length $root]
  }
}
if {[dict size $chains] == 0} {
  error "no chain table in $scan_report"
}

set longest 0
set apb_chains 0
set mixed 0
dict for {chain entry} $chains {
  lassign $entry length root
  set longest [expr {max($longest, $length)}]
  if {[string match *u_apb_or* $root]} {
    incr apb_chains
  } elseif {![string match *u_core_or* $root]} {
    incr mixed
  }
}
result [expr {[dict size $chains] == 16}] scan_chains "[dict size $chains] chains, 16 planned"
result [expr {$longest <= 800}] scan_length "longest chain $longest flops, at most 800"
result [expr {$apb_chains == 1 && $mixed == 0}] scan_domains "$apb_chains chain on the APB root, $mixed on neither root"

# threshold voltage: at most 35% of the placed cells are SLVT, fill and taps aside
set chan [open $def_file]
set cells 0
set slvt 0
set in_components 0
while {[gets $chan line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master]} {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] || [string match fakeram* $master]} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
close $chan
if {$cells == 0} {
  error "no placed cells in $def_file"
}
set share [expr {100.0 * $slvt / $cells}]
result [expr {$share <= 35.0}] slvt_share [format "%.1f%% of %d cells, at most 35%%" $share $cells]

if {$failures} {
  puts "targets: $failures failed"
  exit 1
}
puts "targets: all passed"
