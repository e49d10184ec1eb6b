source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/2_4_scan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails feed the TopMetal1 straps through via stacks. The Metal5
# straps are narrow and run in the middle of a row, because a wider strap
# leaves the stacks on the rails beside it no room for their landing pads
# and pdngen then leaves those rails unconnected (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_core_width -pitch $m5_core_pitch \
  -offset [expr {$row_height / 2 - $m5_core_width / 2}] -spacing [expr {$m5_core_pitch / 2 - $m5_core_width}] \
  -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset $tm1_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs' supply pins run upright on Metal4, and the array supply of the
# 64x64 SRAM is only 18.9 um tall. Metal5 straps at a quarter of the core
# pitch cross every pin of both nets.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_macro_width -pitch $m5_macro_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins are not connected"
}

write_db $::env(FLOW_DIR)/2_floorplan.odb
log_status 2_5_pdn $start "grid Metal1 rails, Metal5 and TopMetal1 straps, SRAM Metal4 pins crossed by Metal5"
