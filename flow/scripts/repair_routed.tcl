source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/reroute.tcl
source [file dirname [info script]]/diodes.tcl
set start [clock seconds]

# Two passes run on the routed database. The first (5_3_repair) starts from
# 5_2_route, timed on its extraction 5_3_extract. The second (5_4_repair)
# starts from the first's database, timed on an extraction of it
# (5_4_extract): the first pass's new routes changed the coupling of nets
# that it had not touched, and route-9 met sign-off's capacitance limit on
# one such net (325 fF at slow against 300, where the first extraction gave
# 232 fF). REPAIR_FROM, REPAIR_EXTRACT and REPAIR_STAGE name the stages.
set from [expr {[info exists ::env(REPAIR_FROM)] ? $::env(REPAIR_FROM) : "5_2_route"}]
set extract [expr {[info exists ::env(REPAIR_EXTRACT)] ? $::env(REPAIR_EXTRACT) : "5_3_extract"}]
set stage [expr {[info exists ::env(REPAIR_STAGE)] ? $::env(REPAIR_STAGE) : "5_3_repair"}]
open_stage $::env(FLOW_DIR)/$from.odb 1
add_macro_margin
set block [ord::get_db_block]
# New nets here are timed on wire-load estimates until they are routed, and
# route-6's routed repair left its slew misses on a buf_1 it had inserted:
# new buffers are at least buf_4.
set_dont_use [concat $dont_use_cells {sg13g2_buf_1 sg13g2_buf_2}]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/${extract}_$corner.spef
}
file mkdir $::env(FLOW_DIR)/reports

set before [snapshot]
set nets_before [net_snapshot]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# repair against the extracted parasitics
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# Loaded drivers are buffered ahead of the repair. The repair still times
# a driver's net whose pins this changed on that net's annotation from the
# extraction, so its hold pass may not see the buffer's faster edge: in
# route-9b a register that fed an SRAM data pin through 189 fF, buffered
# after the hold pass, missed hold there by 0.186 ns at slow. The second
# pass, on a new extraction, times such paths again.
set loaded [buffer_loaded_drivers $::env(FLOW_DIR)/${extract}_slow.spef slow $loaded_fraction $loaded_buffer]
set repair_status [repair_routed_design $slew_margin $cap_margin \
  [list -setup_margin $routed_setup_margin -repair_tns 100] \
  [list -hold_margin $routed_hold_margin -repair_tns 100]]
set diodes [place_diodes]
legalize_changed $before $tree_displacement

# new routes
set rerouted [unroute_changed $before $nets_before]
global_route -end_incremental
set rounds [route_again $::env(FLOW_DIR)/reports/${stage}_drc.rpt $::env(FLOW_DIR)/reports/${stage}_antennas.rpt]

check_spares $before
write_db $::env(FLOW_DIR)/$stage.odb

lassign [changes $before] added resized moved
log_status $stage $start [format "extracted clk_core at %.4f ns: setup WNS %.3f ns, hold WNS %.3f ns before repair; repair %s; %d cells added, %d resized, %d moved, %d drivers over %.0f%% of their capacitance limit buffered, %d antenna cells placed or joined again, %d nets rerouted, %d routing violations, %d antenna rounds" \
  [get_property [get_clocks clk_core] period] $setup_before $hold_before $repair_status $added $resized $moved [llength $loaded] [expr {100 * $loaded_fraction}] $diodes $rerouted [detailed_route_num_drvs] $rounds]
