source [file dirname [info script]]/open.tcl
set start [clock seconds]

# Timing repair after the tree, at the late change's period, against clock
# arrivals that the tree gives. Hold is repaired at the fast corner, with
# the margin of settings.tcl.
open_stage $::env(FLOW_DIR)/4_1_cts.odb 1
add_macro_margin
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set cells_before [llength [$block getInsts]]

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set joined [join_fences]
detailed_placement -max_displacement $tree_displacement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
incr joined [join_fences]
detailed_placement -max_displacement $tree_displacement
set dense [spread_dense $density_limit $density_displacement]
check_placement -verbose
global_connect

write_db $::env(FLOW_DIR)/4_cts.odb

estimate_parasitics -placement
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set added [expr {[llength [$block getInsts]] - $cells_before}]
log_status 4_cts $start [format "clk_core at %.4f ns: setup WNS %.3f ns, hold WNS %.3f ns, %d cells added, %d joined bank fences, %d bins over %d%% spread" \
  [get_property [get_clocks clk_core] period] $setup $hold $added $joined $dense $density_limit]
