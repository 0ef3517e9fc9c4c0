export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = ecb
export PLATFORM = asap7

include $(FLOW_DIR)/synth.mk

# floorplan
# outline frozen at RTL freeze (4:1 at 52% of the frozen netlist), in um, so that a later
# netlist cannot move it
export DIE_AREA = 0 0 346.481 89.86
export CORE_AREA = 2.16 2.16 344.304 87.48
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ABC leaves high fanout on chains of fanout-10 buffers, up to 15 deep; they are removed
# here and the nets buffered again by repair after placement
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.62

# repair_design holds slew and capacitance 20% inside the limits: on the global route's
# estimate it left 154 pins over 320 ps at SS once extracted (third routed layout)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# timing-driven placement rebuffers net by net and took over half an hour here; timing
# is repaired after the tree
export GPL_TIMING_DRIVEN = 0
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl

# clock tree; timing repair runs in the hook, after the constraints are read again
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hold is repaired to 5 ps above the limit after the tree, and again after the global
# route on its estimate (grt-hold in the Makefile)
export HOLD_SLACK_MARGIN = 5

# report_checks from an input that selects a clock ahead of its reference pin never ends
export SKIP_REPORT_METRICS = 1

# routing layers: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree and routing settings
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# the fakeregfile macros have no layout
export GDS_ALLOW_EMPTY = fake.*
