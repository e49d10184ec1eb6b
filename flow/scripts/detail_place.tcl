source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/3_3_resized.odb
add_macro_margin
set_dont_use $dont_use_cells

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -repair_tns 100
detailed_placement
set dense [spread_dense $density_limit $density_displacement]
check_placement -verbose

# Spare cells are held where they are now. Detailed placement in the tree
# stages moves dont_touch cells, and spread one module over 60 um.
# The capture registers, fixed under B_DOUT until now, become movable, so
# that legalization can make room when repair upsizes one beside a fixed
# spare cell (route-12b stopped on two such overlaps). Making them dont_touch
# instead stopped the tree repair, which could not buffer their scan enable.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  } elseif {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
  }
}

# supplies of new cells
global_connect

write_db $::env(FLOW_DIR)/3_place.odb
estimate_parasitics -placement
log_status 3_place $start [format "worst setup slack %.3f ns, clk_core at %.4f ns; %d bins over %d%% spread" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [get_property [get_clocks clk_core] period] $dense $density_limit]
