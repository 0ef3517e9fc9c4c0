source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/tree_constraints.tcl
set_dont_use $::env(DONT_USE_CELLS)
# the kit's hold cells (HB1xp67 to HB4xp67) fall under the platform's *xp* bar; freed here,
# one takes the place of two or three buffers on a scan hop or a register-file input
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
