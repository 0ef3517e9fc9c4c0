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

repair_design_helper
repair_timing_helper -setup

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
