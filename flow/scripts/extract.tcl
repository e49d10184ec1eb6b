source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/spef.tcl
set start [clock seconds]

# Extraction runs in a process of its own: extracted in the process that
# repairs and routes again, the router refused the extracted wires (DRT-1010).
open_stage $::env(FLOW_DIR)/5_2_route.odb 1

# nominal parasitics and the slow and fast corners' copies (spef.tcl)
set cuts [extract_corners $::env(FLOW_DIR)/5_3_extract.spef $::env(FLOW_DIR)/5_3_extract {slow fast}]

log_status 5_3_extract $start "parasitics of [llength [[ord::get_db_block] getNets]] nets from the platform's RC rules, the kit's cut resistances ([join [dict values $cuts] /] ohm), capacitance x[dict get $spef_corner_scales slow] at slow and x[dict get $spef_corner_scales fast] at fast"
