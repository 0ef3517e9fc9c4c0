# run through ORFS (make vt-share DB=...)

set slvt_share_max 25.0

set db [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : ""}]
if {![file exists $db]} {
  puts "FAIL no database: REPORT_DB '$db'"
  exit 1
}
read_db $db

# taps, fillers and decaps hold no logic and are left out
set counts {SLVT 0 LVT 0 other 0}
set physical 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    default { dict incr counts other }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
  puts "FAIL no cells in $db"
  exit 1
}

puts ""
puts "Vt of the cells in [file tail $db], without $physical taps, fillers and decaps and $macros macros:"
puts [format "%-6s %8s %7s" flavor cells share]
dict for {flavor count} $counts {
  puts [format "%-6s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-6s %8d" total $cells]
puts ""

set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$share > $slvt_share_max} {
  puts [format "FAIL SLVT is %.1f%% of the cells, above %.0f%%" $share $slvt_share_max]
  exit 1
}
puts [format "Vt share: pass, SLVT %.1f%% of the cells" $share]
