source [file normalize [file dirname [info script]]/../flow/scripts/open.tcl]
source [file normalize [file dirname [info script]]/../flow/scripts/reroute.tcl]
source [file normalize [file dirname [info script]]/../flow/scripts/diodes.tcl]
set start [clock seconds]

# Late change, one round: slew, capacitance and timing repair at 8.0128 ns on
# a copy of a routed database. Sizing, buffering and moves only: no gate is
# cloned, no buffer is removed and no input is swapped, and the clock nets
# stay as built.
#
# Environment: ECO_ROUND (the round's number), ECO_DIR (its folder),
# ECO_BASE (the database it starts from), ECO_SPEF_SLOW and ECO_SPEF_FAST
# (that database's parasitics at each corner), and ECO_WEAK_SLEW (optional:
# the weak-driver step below, with this slew limit in ns).
#
# Round 1 runs on the base and times it with the sign-off command's own
# parasitics of it: the flow's extraction had a tenth of the kit's via
# resistance and no corner spread, and saw +0.17 ns where sign-off saw
# -0.21 ns. Round 2 runs on round 1's database, timed with an extraction of
# it in a process of its own (flow/scripts/extract.tcl, as the sign-off
# command extracts). Nets that a round changes are timed on wire-load models
# (EST-0027), so new buffers are no weaker than sg13g2_buf_4.
#
# Weak drivers: round 1 on route-7's base left one endpoint at -0.0096 ns at
# sign-off, an SRAM output through an sg13g2_o21ai_1 and an sg13g2_nand3_1
# that each drove a long net with 0.54 and 0.59 ns of slew. Neither cell has
# a larger size, and the rebuffering of repair_timing failed there
# (RSZ-0075). With ECO_WEAK_SLEW set, each standard-cell driver on a path
# under the setup margin whose slew at slow is over it gets a buffer beside
# it, which takes the net, ahead of the repair.
set round $::env(ECO_ROUND)
set eco_setup_margin 0.05
set eco_hold_margin 0.03
# buffers that the round inserts drive nets it can only estimate
set eco_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set weak_buffer sg13g2_buf_4

set ::env(FLOW_DIR) $::env(ECO_DIR)
open_stage $::env(ECO_BASE) 1
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells $eco_dont_use]
set spefs [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}
set reports $::env(ECO_DIR)/reports
file mkdir $reports

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failing_before [sta::endpoint_violation_count max]
report_checks -path_delay max -group_path_count 20 -format end > $reports/round_${round}_before.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/round_${round}_before_paths.txt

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
set weak {}
if {[info exists ::env(ECO_WEAK_SLEW)] && $::env(ECO_WEAK_SLEW) ne ""} {
  set weak [buffer_weak_drivers $eco_setup_margin $::env(ECO_WEAK_SLEW) $weak_buffer]
}
# loaded drivers ahead of the repair, as in the base's routed repair; the
# nets whose pins this changes keep their annotation from the sign-off
# parasitics, so the repair times them on stale capacitance
set loaded [buffer_loaded_drivers [dict get $spefs slow] slow $loaded_fraction $loaded_buffer]
set repair_status [repair_routed_design $slew_margin $cap_margin \
  [list -setup_margin $eco_setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -skip_pin_swap] \
  [list -hold_margin $eco_hold_margin -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -skip_pin_swap]]
set diodes [place_diodes]
legalize_changed $before $tree_displacement

# new routes
set rerouted [unroute_changed $before $nets_before]
global_route -end_incremental
set rounds [route_again $reports/round_${round}_drc.rpt $reports/round_${round}_antennas.rpt]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

check_spares $before
write_db $::env(ECO_DIR)/6_final.odb
write_def $::env(ECO_DIR)/6_final.def
write_verilog $::env(ECO_DIR)/6_final.v

lassign [changes $before] added resized moved
log_status eco_round_$round $start [format "%s timed on %s at clk_core %.4f ns: setup WNS %.3f ns on %d endpoints, hold WNS %.3f ns; %d weak drivers buffered; repair %s; %d cells added, %d resized, %d moved, %d loaded drivers buffered, %d antenna cells placed or joined again, %d nets rerouted, %d routing violations, %d antenna rounds" \
  $::env(ECO_BASE) [dict get $spefs slow] [get_property [get_clocks clk_core] period] $setup_before $failing_before $hold_before [llength $weak] $repair_status $added $resized $moved [llength $loaded] $diodes $rerouted [detailed_route_num_drvs] $rounds]
