# After global placement: the scan enable tree built by the scan stitch from the unplaced
# positions is taken down and built again from the placed ones (scan_enable.tcl gives why).
# Repair after placement then buffers the net above it, and detailed placement legalizes
# the new buffers.
source $::env(FLOW_DIR)/scan_enable.tcl

set block [ord::get_db_block]
lassign [scan_enable_spread $block] median largest
puts [format "scan enable tree before: first-level spread median %.1f um, largest %.1f um" $median $largest]
set top [scan_enable_tree_remove $block]
scan_enable_tree_build $block $top $scan_enable_placed_plan
lassign [scan_enable_spread $block] median largest
puts [format "scan enable tree after: first-level spread median %.1f um, largest %.1f um" $median $largest]
