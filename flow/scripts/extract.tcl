source [file dirname [info script]]/open.tcl
set start [clock seconds]

# Extraction runs in a process of its own: extracted in the process that
# repairs and routes again, the router refused the extracted wires (DRT-1010).
open_stage $::env(FLOW_DIR)/5_2_route.odb 1

set rules $platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_DIR)/5_3_extract.spef

log_status 5_3_extract $start "parasitics of [llength [[ord::get_db_block] getNets]] nets from the platform's RC rules"
