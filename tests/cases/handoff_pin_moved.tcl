# tclsh handoff_pin_moved.tcl LEF OUTPUT: the LEF with the first shape of pin
# nc_gnt_data[0] moved 0.1 um east, for make handoff-check-bad

lassign $argv input output
set file [open $input]
set lines [split [read $file] "\n"]
close $file
set pin ""
set moved 0
set text {}
foreach line $lines {
  regexp {^\s*PIN (\S+)} $line -> pin
  if {!$moved && $pin eq "nc_gnt_data\[0\]" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;} $line -> lead x0 y0 x1 y1]} {
    set line [format "%s%.3f %s %.3f %s ;" $lead [expr {$x0 + 0.1}] $y0 [expr {$x1 + 0.1}] $y1]
    set moved 1
  }
  lappend text $line
}
if {!$moved} {
  puts stderr "no shape of nc_gnt_data\[0\] in $input"
  exit 1
}
set file [open $output w]
puts -nonewline $file [join $text "\n"]
close $file
