source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/3_2_spares.odb
set_dont_use $dont_use_cells
set cells_before [llength [get_cells *]]

# port buffers
# The clock ports are left to the tree. The test controls are free in the
# flow (open.tcl), so buffer_ports takes them too.
buffer_ports -inputs -outputs

# bank channel buses
# Nets that reach the banks of both channels, the sample write bus from
# u_capture among them, routed around the bank block with up to 4.5 mm of
# wire. The loads in each channel are put behind a buffer at the channel
# mouth nearest to the driver.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels [bank_channels]
set offset [expr {round($channel_tap_offset * $dbu)}]
set bus_buffers 0
foreach net [$block getNets] {
  set net_driver [driver $net]
  if {$net_driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$net_driver getAvgXY] ok driver_x driver_y
  set groups {}
  foreach iterm [$net getITerms] {
    set index [channel_index $iterm $channels]
    if {[$iterm isInputSignal] && $index >= 0} {
      dict lappend groups $index [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  dict for {index pins} $groups {
    lassign [lindex $channels $index] y west east members
    set x [expr {abs($driver_x - $west) <= abs($driver_x - $east) ? $west - $offset : $east + $offset}]
    insert_buffer -buffer_cell $bus_buffer -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name bank_bus_$bus_buffers -net_name bank_bus_net_$bus_buffers
    incr bus_buffers
  }
}

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design -match_cell_footprint -slew_margin $slew_margin -cap_margin $cap_margin

# supplies of new cells
global_connect

set cells_after [llength [get_cells *]]
write_db $::env(FLOW_DIR)/3_3_resized.odb
log_status 3_3_resized $start "[expr {$cells_after - $cells_before}] cells added by port buffers, $bus_buffers bank bus buffers and repair_design"
