source [file normalize [file dirname [info script]]/../flow/scripts/open.tcl]
set start [clock seconds]

# The routed base database is extracted in a process of its own, as in the
# base flow, before the round reads it.
set ::env(FLOW_DIR) $::env(ECO_DIR)
open_stage $::env(ECO_BASE) 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(ECO_DIR)/base.spef

log_status eco_extract $start "parasitics of the base database at clk_core [get_property [get_clocks clk_core] period] ns"
