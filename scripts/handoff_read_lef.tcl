# LEF abstract read back: one block macro, every signal port of the netlist as a pin, the
# supply pins on M9 and obstructions on M1 to M7 at least; its pin shapes are written out
# for the comparison with the GDS

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_ABSTRACT)
set master [[ord::get_db] findMaster ecb]
if {$master eq "NULL" || ![$master isBlock]} {
  stop "no block macro ecb in $::env(HANDOFF_ABSTRACT)"
}

set file [open $::env(HANDOFF_PINS) w]
set signals 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach term [$master getMTerms] {
  set name [$term getName]
  set type [$term getSigType]
  if {$type ni {POWER GROUND}} {
    incr signals
  }
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND} && $layer ne "M9"} {
        stop "supply pin $name has a shape on $layer"
      }
      puts $file [list $name $layer {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
    }
  }
}
close $file
foreach {supply type} {VDD POWER VSS GROUND} {
  set term [$master findMTerm $supply]
  if {$term eq "NULL" || [$term getSigType] ne $type} {
    stop "no $type pin $supply"
  }
}

set covered {}
foreach obstruction [$master getObstructions] {
  dict set covered [[$obstruction getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $covered $layer]} {
    stop "no obstruction on $layer"
  }
}

# the netlist's ports
set netlist [open $::env(HANDOFF_NETLIST)]
set ports 0
while {[gets $netlist line] >= 0 && ![regexp {^\s*wire\s} $line]} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?\S+;} $line -> - - high low]} {
    incr ports [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
  }
}
close $netlist
if {$signals != $ports} {
  stop "$signals signal pins in the LEF, $ports ports in the netlist"
}
puts "LEF read back: macro ecb [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, $signals signal pins, VDD and VSS on M9, obstructions on [lsort [dict keys $covered]]"
