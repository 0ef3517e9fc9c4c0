# tclsh handoff_arc_changed.tcl LIBERTY OUTPUT: the timing model with the first setup
# value raised by 1 ps, for make handoff-check-bad

lassign $argv input output
set file [open $input]
set lines [split [read $file] "\n"]
close $file
set setup 0
set changed 0
set text {}
foreach line $lines {
  if {[regexp {timing_type : setup_rising;} $line]} {
    set setup 1
  }
  if {$setup && !$changed && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> lead value tail]} {
    set line [format "%s%.5f%s" $lead [expr {$value + 1.0}] $tail]
    set changed 1
  }
  lappend text $line
}
if {!$changed} {
  puts stderr "no setup arc in $input"
  exit 1
}
set file [open $output w]
puts -nonewline $file [join $text "\n"]
close $file
