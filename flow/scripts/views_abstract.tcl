source [file dirname [info script]]/views_open.tcl
set start [clock seconds]
set view_dir $::env(VIEW_DIR)

read_db $::env(VIEW_REV)/6_final.odb

# abstract
# Every layer that the block uses is blocked over the whole outline, so the
# chip routes over the block on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $view_dir/sts.lef

# netlist without fill and decap cells
set physical_only [concat $fill_cells [dict keys $decap_cells]]
write_verilog -remove_cells $physical_only $view_dir/sts.v

view_status views_abstract $start "LEF with [llength [[ord::get_db_block] getBTerms]] pins, netlist less [join $physical_only {, }]"
