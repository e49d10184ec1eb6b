source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/diodes.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/4_cts.odb 1
add_macro_margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# antenna cells at the SRAMs and the clock gates
# Route-3 put 3,579 of them, on tied SRAM inputs too, and global routing
# overflowed over the north banks. Far tie cells are moved to their pins
# first, and a tied input gets a cell only if its tie cell is still far
# after legalization (diodes.tcl).
set ties [move_far_ties]
join_fences
detailed_placement
set diodes [place_diodes]
join_fences
detailed_placement
check_placement -verbose
global_connect

# global routing
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $::env(FLOW_DIR)/reports
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(FLOW_DIR)/reports/5_1_congestion.rpt

# repair against global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
incr diodes [place_diodes]
join_fences
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# Hold is left to the repair on the routed database, which has extracted
# parasitics. Here it took over half an hour per run against estimates.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
incr diodes [place_diodes]
join_fences
detailed_placement
set dense [spread_dense $density_limit $density_displacement]
global_route -end_incremental

# antennas on the routed guides
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

write_db $::env(FLOW_DIR)/5_1_grt.odb

estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
log_status 5_1_grt $start [format "clk_core at %.4f ns: setup WNS %.3f ns, hold WNS %.3f ns; %d tie cells moved to their SRAM pins; %d antenna cells placed or joined again at the SRAMs and clock gates; %d bins over %d%% spread" \
  [get_property [get_clocks clk_core] period] $setup $hold $ties $diodes $dense $density_limit]
