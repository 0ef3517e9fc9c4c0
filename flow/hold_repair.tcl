source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/tree_constraints.tcl
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
