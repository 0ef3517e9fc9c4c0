source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# the kit's hold cells, as in the hold repair after the tree
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# constraints of the tree, with the test controls as the mode holds them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {$::env(ECO_MODE) eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# extracted parasitics of the routed block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco $::env(ECO_MODE) $::env(ECO_CHECK) before:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells before the repair, to find the nets whose pins it touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
if {$::env(ECO_CHECK) eq "hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  repair_timing -setup -verbose
}
# cells that were there before keep their place; only new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net on a new, moved or resized cell are routed again
set touched 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "cells new, moved or resized: $changed; nets routed again: $touched"
global_route -end_incremental
# the detailed router re-routes the whole block from its guides, so it runs only when the
# repair changed a cell
if {$changed > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_$::env(ECO_MODE)_$::env(ECO_CHECK)_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
puts "eco $::env(ECO_MODE) $::env(ECO_CHECK) after (global-route estimate):"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ECO_OUTPUT)
