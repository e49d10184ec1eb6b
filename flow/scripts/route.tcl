source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/5_1_grt.odb 1
set block [ord::get_db_block]

# decap
# Decap cells go in before detailed routing, which then routes around them.
# Placed afterwards they break the kit's M1.b rule. They go where the static
# drop is worst, and leave room for the antenna cells that repair adds after
# routing. Fill cells follow in the last stage.
analyze_power_grid -net VDD -corner slow
set decaps_before [llength [$block getInsts]]
insert_decap -target_cap $decap_target_ff -cells $decap_cells -net VDD
set decaps [expr {[llength [$block getInsts]] - $decaps_before}]
global_connect

file mkdir $::env(FLOW_DIR)/reports
detailed_route -output_drc $::env(FLOW_DIR)/reports/5_2_route_drc.rpt \
  -or_seed $route_seed -verbose 1 -drc_report_iter_step 10

# antennas that the detailed routes left
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $::env(FLOW_DIR)/reports/5_2_route_drc.rpt \
    -or_seed $route_seed -verbose 1
  incr rounds
}
check_antennas -report_file $::env(FLOW_DIR)/reports/5_2_antennas.rpt

write_db $::env(FLOW_DIR)/5_2_route.odb

set violations [detailed_route_num_drvs]
log_status 5_2_route $start "$decaps decap cells, $violations routing violations, $rounds antenna rounds"
