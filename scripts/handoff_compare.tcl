# The timing model of one corner (HANDOFF_MODEL) against the block's own timing at that
# corner: every setup, hold and clock-to-output arc read from the model's file, each
# within HANDOFF_TOLERANCE ps of the block's arc measured on the netlist, sign-off's
# parasitics and the same constraints, and no arc on either side alone. A load table is
# read at the port's own load (its capacitance in the model and the constraints' load).

source [file join [file dirname [info script]] handoff_arcs.tcl]
if {![file exists $::env(HANDOFF_MODEL)]} {
  stop "no model $::env(HANDOFF_MODEL)"
}
source [file join [file dirname [info script]] handoff_load.tcl]

set corner $::env(HANDOFF_CORNER)
set tolerance $::env(HANDOFF_TOLERANCE)
set clock_port [clock_ports $::env(HANDOFF_SDC)]
set block [measure_arcs]
set model [model_arcs [read_liberty_arcs $::env(HANDOFF_MODEL)]]

set failures 0
set compared 0
set worst {}
foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
  foreach rf {rise fall} {
    set in_block [dict exists $block $key $rf]
    set in_model [dict exists $model $key $rf]
    if {!$in_block && !$in_model} {
      continue
    }
    if {!$in_block || !$in_model} {
      puts "FAIL $key $rf: only in the [expr {$in_block ? {block} : {model}}]"
      incr failures
      continue
    }
    incr compared
    set difference [expr {[dict get $model $key $rf] - [dict get $block $key $rf]}]
    set kind [lindex $key 1]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference [lindex $key 0] $rf [dict get $block $key $rf]]
    }
    if {abs($difference) > $tolerance} {
      puts [format "FAIL %s %s: model %.2f ps, block %.2f ps" $key $rf [dict get $model $key $rf] [dict get $block $key $rf]]
      incr failures
    }
  }
}

dict for {kind entry} $worst {
  lassign $entry difference port rf value
  puts [format "model check %s, %s: worst difference %+.4f ps at %s %s (block %.1f ps)" $corner $kind $difference $port $rf $value]
}
dict for {key rfs} $::earliest {
  dict for {rf value} $rfs {
    if {![info exists earliest] || $value < [lindex $earliest 0]} {
      set earliest [list $value $key $rf]
    }
  }
}
if {[info exists earliest]} {
  puts [format "earliest clock-to-output at %s: %.1f ps (%s %s); the model gives the latest only" $corner {*}$earliest]
}
if {$failures} {
  puts "model check $corner: $failures of [expr {$compared + $failures}] arcs failed (tolerance $tolerance ps)"
  exit 1
}
puts "model check $corner: $compared arcs within $tolerance ps"
