if {[llength $argv] < 4} {
  puts stderr "usage: tclsh generate.tcl NETLIST REPORT OUTPUT_FOLDER MODEL_FILE..."
  exit 1
}
lassign $argv netlist report folder
set model_files [lrange $argv 3 end]

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc members_of {chain} {
  global members
  if {[dict exists $members $chain]} {
    return [dict get $members $chain]
  }
  return {}
}

proc fail {message} {
  puts stderr "generate: $message"
  exit 1
}

# modules that the model files define, with the ports of each
set ports {}
foreach path $model_files {
  set module ""
  foreach line [split [read_file $path] \n] {
    if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
      set module $name
      dict set ports $module {}
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s*(input|output|inout)\s+([^;]*);} $line -> direction names]} {
      foreach port [split [string map {" " "" "\t" ""} $names] ,] {
        dict set ports $module $port $direction
      }
    }
  }
}

# cells that the netlist uses
set keywords {module endmodule input output inout wire assign reg}
set used {}
set connected {}
foreach line [split [read_file $netlist] \n] {
  if {[regexp {^\s+([A-Za-z]\w*)\s+\S+\s*\(} $line -> cell] && $cell ni $keywords} {
    dict set used $cell 1
    if {![regexp {\(\s*\)\s*;\s*$} $line]} {
      dict set connected $cell 1
    }
  }
}
if {[dict size $used] == 0} {
  fail "no cell instances found in $netlist"
}

# cells.v: an LVT or SLVT cell without a model passes its pins to the RVT cell of the same function
set channel [open $folder/cells.v w]
set mapped 0
foreach cell [lsort [dict keys $used]] {
  if {[dict exists $ports $cell]} {
    continue
  }

  # fill and taps of the routed netlist connect nothing
  if {![dict exists $connected $cell]} {
    puts $channel "module $cell ();"
    puts $channel "endmodule"
    puts $channel ""
    continue
  }
  if {![regexp {^(\w+_ASAP7_75t_)(L|SL)$} $cell -> stem]} {
    fail "no model for cell $cell"
  }
  set twin ${stem}R
  if {![dict exists $ports $twin] || [llength [dict get $ports $twin]] == 0} {
    fail "no model for cell $cell and none for $twin"
  }
  set declared [dict get $ports $twin]
  puts $channel "module $cell ([join [dict keys $declared] {, }]);"
  dict for {port direction} $declared {
    puts $channel "  $direction $port;"
  }
  puts $channel ""
  puts $channel "  $twin u_cell ([join [lmap port [dict keys $declared] {format ".%s(%s)" $port $port}] {, }]);"
  puts $channel ""
  puts $channel "endmodule"
  puts $channel ""
  incr mapped
}
close $channel

# chains of the stitch report: the table of chains, then one line for each member
set lengths {}
set members {}
set section summary
foreach line [split [read_file $report] \n] {
  if {[string match "members from scan_in to scan_out*" $line]} {
    set section members
    continue
  }
  if {$section eq "summary" && [regexp {^(\d+)\s+(\d+)\s+(keep|invert)\s} $line -> chain length parity]} {
    if {[dict exists $lengths $chain]} {
      fail "chain $chain listed twice in $report"
    }
    if {($length % 2 == 1) != ($parity eq "invert")} {
      fail "chain $chain of $length flops is marked $parity in $report"
    }
    dict set lengths $chain $length
  } elseif {$section eq "members" && [string trim $line] ne ""} {
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      fail "unparsed member line in $report: $line"
    }
    if {$position != [llength [members_of $chain]]} {
      fail "chain $chain: member $position out of order in $report"
    }
    dict lappend members $chain [string map {\\ ""} $name]
  }
}
set chains [dict size $lengths]
if {$chains == 0} {
  fail "no chain table in $report"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "chain $chain missing from the table of $report"
  }
  if {[llength [members_of $chain]] != [dict get $lengths $chain]} {
    fail "chain $chain: [llength [members_of $chain]] members listed, [dict get $lengths $chain] in the table"
  }
}
if {[dict size $members] != $chains} {
  fail "members of [dict size $members] chains listed for $chains chains"
}
set longest [tcl::mathfunc::max {*}[dict values $lengths]]

# scan_chains.sv: lengths, and a probe that reads the QN of every member through the netlist's hierarchy
set channel [open $folder/scan_chains.sv w]
puts $channel "package sce_scan_chains_pkg;"
puts $channel ""
puts $channel "  localparam int CHAINS = $chains;"
puts $channel "  localparam int MAX_LENGTH = $longest;"
puts $channel "  localparam int LENGTH \[CHAINS\] = '{[join [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}] {, }]};"
puts $channel ""
puts $channel "endpackage"
puts $channel ""
puts $channel "module sce_scan_chain_probe;"
puts $channel "  import sce_scan_chains_pkg::*;"
puts $channel ""
puts $channel "  logic state \[CHAINS\]\[MAX_LENGTH\];"
puts $channel "  string name \[CHAINS\]\[MAX_LENGTH\];"
puts $channel ""
puts $channel "  initial begin"
dict for {chain names} $members {
  set position 0
  foreach member $names {
    puts $channel "    name\[$chain\]\[$position\] = \"$member\";"
    incr position
  }
}
puts $channel "  end"
puts $channel ""
puts $channel "  // QN of every member, in shift order"
puts $channel "  task automatic capture();"
dict for {chain names} $members {
  set position 0
  foreach member $names {
    puts $channel "    state\[$chain\]\[$position\] = sce_scan_shift_tb.dut.\\$member .QN;"
    incr position
  }
}
puts $channel "  endtask"
puts $channel ""
puts $channel "endmodule"
close $channel

puts "generate: $mapped threshold variants mapped to RVT models, $chains chains, longest $longest"
