source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# dead logic
eliminate_dead_logic

# outline
set die_width [expr {$die_aspect * $die_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site

# tracks
# The platform's tracks miss the cells' pin grid. Metal1 to Metal5 get the
# site pitch in x and the pin pitch in y, as the cells are drawn.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layers

# tie cells
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# synthesis buffers
# The area script of ABC buffers every net for its own load model. The
# buffers are removed here and placement buffers the nets again.
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
remove_buffers

# size after synthesis, buffers and ties aside
set cells 0
set flops 0
set gates 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_tie* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match sg13g2_*df* $name]} {
    incr flops
  } elseif {[string match sg13g2_*lgcp* $name]} {
    incr gates
  }
}

write_db $::env(FLOW_DIR)/2_1_floorplan.odb
log_status 2_1_floorplan $start [format "die %.2f x %.2f um, %d cells without buffers and ties (%d synthesis buffers removed), %d flops, %d clock gates, %.0f um2" \
  $die_width $die_height $cells $buffers_before $flops $gates $area]
