# the scan stitch names each enable buffer's output net after the buffer, which is not
# legal Verilog in the written netlist; those nets take a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/tree_constraints.tcl
estimate_parasitics -global_routing

# The tree was balanced on placement parasitics. On the global route's estimate the fifth
# tree's groups arrived 16 to 65 ps later, nearly all of it above the groups' tops (the
# gates and leaves), by region: 16 ps at the register leaves, 52 ps below the window's
# gates, up to 65 ps at the ledgers. The balance is run again on that estimate.
set ::balance_parasitics global_routing
source $::env(FLOW_DIR)/tree_balance.tcl
source $::env(FLOW_DIR)/tree_constraints.tcl
# the chains' edits leave nets marked for update that only an estimate on placement
# parasitics clears; without it repair_design stops with EST-0104
estimate_parasitics -placement
estimate_parasitics -global_routing

repair_design_helper
repair_timing_helper -setup

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
