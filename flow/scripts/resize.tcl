source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/3_2_stitch.odb
set_dont_use $dont_use_cells
set cells_before [llength [get_cells *]]

# port buffers
# The clock ports are left to the tree. The test controls are free in the
# flow (open.tcl), so buffer_ports takes them too.
buffer_ports -inputs -outputs

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design -match_cell_footprint

# supplies of new cells
global_connect

set cells_after [llength [get_cells *]]
write_db $::env(FLOW_DIR)/3_3_resized.odb
log_status 3_3_resized $start "[expr {$cells_after - $cells_before}] cells added by repair_design"
