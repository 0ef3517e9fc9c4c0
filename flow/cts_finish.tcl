set block [ord::get_db_block]

# whether a clock net hangs from a root net through tree buffers alone
proc on_tree {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# each register file clock pin joins the leaf of the nearest flop on its clock, so that it
# is clocked with the registers around it
foreach {iterm root} $::macro_clock_pins {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set ranked {}
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    lappend ranked [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop]
  }
  set leaf ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    if {[on_tree $net $root]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    error "clock pins: no flop on [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $leaf
}

source $::env(FLOW_DIR)/tree_constraints.tcl
estimate_parasitics -placement

# hold is repaired in a session of its own with the fast corner alone: with both corners
# loaded, a divided clock takes the slow corner's latency up to its divider at the fast
# corner too, and repair chased 400 ps of hold that no single corner has
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
