source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/spef.tcl
set start [clock seconds]

# Extraction runs in a process of its own: extracted in the process that
# repairs and routes again, the router refused the extracted wires (DRT-1010).
# EXTRACT_FROM names the routed database (5_2_route by default) and
# EXTRACT_STAGE the stage, which names the SPEF files and the status line
# (5_3_extract by default).
set from [expr {[info exists ::env(EXTRACT_FROM)] ? $::env(EXTRACT_FROM) : "5_2_route"}]
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_3_extract"}]
open_stage $::env(FLOW_DIR)/$from.odb 1

# nominal parasitics and the slow and fast corners' copies (spef.tcl)
set cuts [extract_corners $::env(FLOW_DIR)/$stage.spef $::env(FLOW_DIR)/$stage {slow fast}]

log_status $stage $start "parasitics of [llength [[ord::get_db_block] getNets]] nets from the platform's RC rules, the kit's cut resistances ([join [dict values $cuts] /] ohm), capacitance x[dict get $spef_corner_scales slow] at slow and x[dict get $spef_corner_scales fast] at fast"
