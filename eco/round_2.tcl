source [file normalize [file dirname [info script]]/../flow/scripts/open.tcl]
source [file normalize [file dirname [info script]]/../flow/scripts/reroute.tcl]
set start [clock seconds]

# Late change, round 2, on round 1's routed database, timed with an
# extraction of that database in a process of its own (flow/scripts/
# extract.tcl: the kit's cut resistances, wire capacitance x1.12 at slow and
# x0.88 at fast, as the sign-off command extracts). Round 1 on route-7's
# base left one endpoint at -0.0096 ns at sign-off: an SRAM output through
# an sg13g2_o21ai_1 and an sg13g2_nand3_1 that each drove a long net with
# 0.54 and 0.59 ns of slew. Neither cell has a larger size, and the
# rebuffering of repair_timing failed there (RSZ-0075). Here each such
# driver on a path under the margin gets a buffer beside it, which takes
# the net, and sizing, buffering and hold repair follow as in round 1.
# Sizing, buffering and moves only, as in round 1.
set eco_setup_margin 0.05
set eco_hold_margin 0.03
set eco_dont_use {sg13g2_buf_1 sg13g2_buf_2}
# a standard-cell driver on a failing path whose output slew at slow is over
# this gets a buffer beside it
set weak_slew 0.25
set weak_buffer sg13g2_buf_4

set ::env(FLOW_DIR) $::env(ECO_DIR)
open_stage $::env(ECO_BASE) 1
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells $eco_dont_use]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/5_3_extract_$corner.spef
}
file mkdir $::env(ECO_DIR)/reports

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failing_before [sta::endpoint_violation_count max]
report_checks -path_delay max -group_path_count 20 -format end > $::env(ECO_DIR)/reports/round_2_before.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(ECO_DIR)/reports/round_2_before_paths.txt

# fill out, decap kept
foreach inst [$block getInsts] {
  if {[string match FILLER* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
set before [snapshot]
set nets_before [net_snapshot]

# Standard-cell drivers with a slow output on paths under the margin, at the
# slow corner. Returns their output pins.
proc weak_drivers {margin slew_limit} {
  set pins {}
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
        continue
      }
      if {![string match sg13g2_* [get_property $cell ref_name]] || [get_property $cell is_buffer]} {
        continue
      }
      if {[get_property $pin slew_max] > $slew_limit} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $pins]
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set weak [weak_drivers $eco_setup_margin $weak_slew]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name $weak {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set iterm [sta::sta_to_db_pin $pin]
  set db_net [$iterm getNet]
  if {[$db_net getSigType] eq "CLOCK"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no shape for the pin $name"
  }
  if {[$db_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$db_net getWire]
  }
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  insert_buffer -load_pins $loads -buffer_cell $weak_buffer \
    -buffer_name weak_driver_buffer -net_name weak_driver_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "weak driver $name: buffered"
}

repair_routed_design $slew_margin $cap_margin \
  [list -setup_margin $eco_setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -skip_pin_swap] \
  [list -hold_margin $eco_hold_margin -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -skip_pin_swap]
set loaded [buffer_loaded_drivers $::env(ECO_PARASITICS)/5_3_extract_slow.spef slow 1.12 $loaded_fraction $loaded_buffer]

legalize_changed $before $tree_displacement

# new routes
set rerouted [unroute_changed $before $nets_before]
global_route -end_incremental
set rounds [route_again $::env(ECO_DIR)/reports/round_2_drc.rpt $::env(ECO_DIR)/reports/round_2_antennas.rpt]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(ECO_DIR)/6_final.odb
write_def $::env(ECO_DIR)/6_final.def
write_verilog $::env(ECO_DIR)/6_final.v

lassign [changes $before] added resized moved
log_status eco_round_2 $start [format "extracted round 1 at clk_core %.4f ns: setup WNS %.3f ns on %d endpoints, hold WNS %.3f ns; %d weak drivers buffered; %d cells added, %d resized, %d moved, %d loaded drivers buffered, %d nets rerouted, %d routing violations, %d antenna rounds" \
  [get_property [get_clocks clk_core] period] $setup_before $failing_before $hold_before [llength $weak] $added $resized $moved [llength $loaded] $rerouted [detailed_route_num_drvs] $rounds]
