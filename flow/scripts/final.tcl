source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/5_4_repair.odb 1
set block [ord::get_db_block]

# fill
# Fill cells only: the decap cells went in before detailed routing.
set before [llength [$block getInsts]]
filler_placement $fill_cells
set fills [expr {[llength [$block getInsts]] - $before}]
global_connect
check_placement -verbose

write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v

log_status 6_final $start "$fills fill cells"
