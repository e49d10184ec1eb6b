source [file normalize [file dirname [info script]]/../flow/scripts/open.tcl]
source [file normalize [file dirname [info script]]/../flow/scripts/reroute.tcl]
set start [clock seconds]

# Late change, round 1: slew, capacitance and timing repair at 8.0128 ns on
# a copy of the routed base database. Sizing, buffering and moves only: no
# gate is cloned, no buffer is removed and no input is swapped, and the clock
# nets stay as built.
set eco_setup_margin 0.05
set eco_hold_margin 0.03
# buffers that the round inserts drive nets it can only estimate
set eco_dont_use {sg13g2_buf_1 sg13g2_buf_2}

# The round times the base with the sign-off command's own parasitics of
# it, one SPEF for each corner: the flow's extraction had a tenth of the
# kit's via resistance and no corner spread, and saw +0.17 ns where sign-off
# saw -0.21 ns. Nets that the round changes are timed on wire-load models
# (EST-0027), so new buffers are no weaker than sg13g2_buf_4.
set ::env(FLOW_DIR) $::env(ECO_DIR)
open_stage $::env(ECO_BASE) 1
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells $eco_dont_use]
foreach corner {slow fast} file {slow_1p08V_125C fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$file.spef
}
file mkdir $::env(ECO_DIR)/reports

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failing_before [sta::endpoint_violation_count max]
report_checks -path_delay max -group_path_count 20 -format end > $::env(ECO_DIR)/reports/round_1_before.txt

# fill out, decap kept
foreach inst [$block getInsts] {
  if {[string match FILLER* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
set before [snapshot]
set nets_before [net_snapshot]

# repair
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_routed_design $slew_margin $cap_margin \
  [list -setup_margin $eco_setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -skip_pin_swap] \
  [list -hold_margin $eco_hold_margin -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -skip_pin_swap]
set loaded [buffer_loaded_drivers $::env(ECO_PARASITICS)/slow_1p08V_125C.spef slow 1.12 $loaded_fraction $loaded_buffer]

legalize_changed $before $tree_displacement

# new routes
set rerouted [unroute_changed $before $nets_before]
global_route -end_incremental
set rounds [route_again $::env(ECO_DIR)/reports/round_1_drc.rpt $::env(ECO_DIR)/reports/round_1_antennas.rpt]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(ECO_DIR)/6_final.odb
write_def $::env(ECO_DIR)/6_final.def
write_verilog $::env(ECO_DIR)/6_final.v

lassign [changes $before] added resized moved
log_status eco_round_1 $start [format "extracted base at clk_core %.4f ns: setup WNS %.3f ns on %d endpoints, hold WNS %.3f ns; %d cells added, %d resized, %d moved, %d loaded drivers buffered, %d nets rerouted, %d routing violations, %d antenna rounds" \
  [get_property [get_clocks clk_core] period] $setup_before $failing_before $hold_before $added $resized $moved [llength $loaded] $rerouted [detailed_route_num_drvs] $rounds]
