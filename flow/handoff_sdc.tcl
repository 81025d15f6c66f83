# usage: tclsh flow/handoff_sdc.tcl MODE.sdc OUT.sdc [-no_driving_cells]
lassign $argv input output option
if {$option ni {"" -no_driving_cells}} {
  error "handoff_sdc: unknown option $option"
}

# a mode's constraints as one file: each file that it sources from its own folder is written in place of the
# source line, so that the copy stands alone; the timing views leave out the ports' driving cells
proc expand {file option} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set text {}
  foreach line $lines {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] ([^\s"{}\[\]]+)\]\s*$} $line -> name]} {
      append text "# $name\n"
      append text [expand [file join [file dirname $file] $name] $option]
    } elseif {[string match {*info script*} $line]} {
      error "handoff_sdc: $file has a line that names its own folder in another form: $line"
    } elseif {$option eq "-no_driving_cells" && [regexp {^\s*set_driving_cell\s} $line]} {
      if {[string match {*\\} $line]} {
        error "handoff_sdc: a driving cell of $file goes on over several lines: $line"
      }
      continue
    } else {
      append text "$line\n"
    }
  }
  return $text
}

set text [string trimright [expand $input $option] "\n"]
if {$option eq "-no_driving_cells" && [string match *set_driving_cell* $text]} {
  error "handoff_sdc: a driving cell of $input stays in another form"
}
file mkdir [file dirname $output]
set channel [open $output.tmp w]
puts $channel $text
close $channel
file rename -force $output.tmp $output
