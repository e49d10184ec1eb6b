source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/2_2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# macro outlines by role
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set outline [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_2P_512x32_* { lappend bank_outlines $outline }
    RM_IHPSG13_1P_64x64_* { set result_outline $outline }
    RM_IHPSG13_1P_256x16_* { set code_outline $outline }
    RM_IHPSG13_1P_256x32_* { lappend cir_outlines $outline }
  }
}
set bank_y0 [tcl::mathfunc::min {*}[lmap outline $bank_outlines {lindex $outline 1}]]
set bank_y1 [tcl::mathfunc::max {*}[lmap outline $bank_outlines {lindex $outline 3}]]

# ports by interface, each in its order along the edge
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west [concat [bus smp_data 16] smp_valid smp_first clk_sample rst_sample_n smp_last \
            [lrange [bus smp_data 32] 16 end]]
set east [concat [bus res_data 32] res_valid res_last res_ready]
set north [concat scan_en scan_mode [bus scan_in 8] [bus scan_out 8] \
             rst_reg_n clk_reg reg_req reg_we [bus reg_addr 8] [bus reg_wdata 32] \
             reg_ack [bus reg_rdata 32] \
             rst_core_n clk_core \
             code_valid code_ready [bus code_data 16]]

# every port on exactly one edge
set listed [concat $west $east $north]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed $name] < 0} {
    error "port $name has no edge"
  }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  error "a port is listed twice"
}

# Pins sit on the routing tracks of their layer, spread at a fixed pitch
# around the centre of their logic.
proc place_edge {ports edge layer center pitch die_x1 die_y1} {
  set count [llength $ports]
  set first [expr {$center - ($count - 1) * $pitch / 2.0}]
  foreach port $ports {
    if {$edge eq "north"} {
      set x [snap $first 0.48]
      place_pin -pin_name $port -layer $layer -location [list $x [expr {$die_y1 - 0.4}]] -pin_size {0.2 0.8} -force_to_die_boundary
    } else {
      set y [snap $first 0.42]
      set x [expr {$edge eq "west" ? 0.4 : $die_x1 - 0.4}]
      place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {0.8 0.2} -force_to_die_boundary
    }
    set first [expr {$first + $pitch}]
  }
}

# west: sample stream, centred on the bank block between the two channels
place_edge $west west $pin_layer_side [expr {($bank_y0 + $bank_y1) / 2}] $pin_pitch_side $die_x1 $die_y1

# east: result stream, between the bank block's top and CIR 0
set cir0_y0 [tcl::mathfunc::max {*}[lmap outline $cir_outlines {lindex $outline 1}]]
place_edge $east east $pin_layer_side [expr {($bank_y1 + $cir0_y0) / 2}] $pin_pitch_side $die_x1 $die_y1

# north: between the result SRAM and the code SRAM, clear of both halos
# The pins are spread over the whole free span, on whole tracks. Packed at the
# least pitch into 438 of the 737 um, they drew the register port's flops
# into bins of up to 96.6% density (route-11).
set north_x0 [expr {[lindex $result_outline 2] + $macro_halo}]
set north_x1 [expr {[lindex $code_outline 0] - $macro_halo}]
set north_pitch [expr {floor(($north_x1 - $north_x0) / ([llength $north] - 1) / $site_width) * $site_width}]
if {$north_pitch < $pin_pitch_north} {
  error [format "north pins need a pitch of %.2f um, %.2f um free" $pin_pitch_north $north_pitch]
}
place_edge $north north $pin_layer_north [expr {($north_x0 + $north_x1) / 2}] $north_pitch $die_x1 $die_y1

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus LOCKED
    }
  }
}

write_db $::env(FLOW_DIR)/2_3_pins.odb
log_status 2_3_pins $start [format "%d west, %d north at %.2f um, %d east, 0 south" \
  [llength $west] [llength $north] $north_pitch [llength $east]]
