source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# bank-side cells
# Global placement diverges on any fence (GPL-0304, GPL-0305), so the fences
# are taken out for this stage and put back after it. Meanwhile each bank
# cell is fixed in its fence at the x of the bank pins that it connects to,
# in the fence row next to the bank, and the channels are blocked so that no
# other cell is placed there. Detailed placement then legalizes the bank
# cells inside their fences.
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set fence [lindex [$region getBoundaries] 0]
  set box [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
  regexp {bank(\d+)} [$group getName] -> index
  set macro [$block findInst "g_bank\\\[$index\\\].u_bank.u_macro"]
  set macro_box [$macro getBBox]
  set facing_down [expr {[$fence yMax] <= [$macro_box yMin]}]
  set y [expr {$facing_down ? [$fence yMax] - round($row_height * $dbu) : [$fence yMin]}]

  foreach inst [$group getInsts] {
    set xs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $macro} {
          lassign [$other getAvgXY] found x
          lappend xs $x
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    } else {
      set x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$fence xMin], min([$fence xMax] - $width, $x - $width / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend fences [$group getName] $inst
  }
  dict set boxes [$group getName] $box
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# The blockage spans each channel from the lower fence to the upper one.
set blockages {}
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  dict for {other other_box} $boxes {
    lassign $other_box ox0 oy0 ox1 oy1
    if {$ox0 == $x0 && $oy0 > $y1 && $oy0 - $y1 < round(3 * $row_height * $dbu)} {
      lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $oy1]
    }
  }
}

# global placement
global_placement -density $place_density -timing_driven \
  -pad_left $cell_padding -pad_right $cell_padding

# fences back
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
set held 0
dict for {name insts} $fences {
  lassign [dict get $boxes $name] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $inst setPlacementStatus PLACED
    $group addInst $inst
    incr held
  }
}

# capture registers
# Each register that captures a bank's B_DOUT is fixed in the fence next to
# the bank, under its pin, alternately in the first and second row, so that
# repair can upsize it. Left to legalization among the other bank cells, they
# moved far enough that the routed repair buffered B_DOUT, and six of eight
# banks lost 0.14 ns of their read path (route-11).
set captured 0
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
foreach group [$block getGroups] {
  regexp {bank(\d+)} [$group getName] -> index
  set macro [$block findInst "g_bank\\\[$index\\\].u_bank.u_macro"]
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  set facing_down [expr {[$fence yMax] <= [[$macro getBBox] yMin]}]
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set registers {}
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
        lappend registers [$sink getInst]
      }
    }
    if {[llength $registers] != 1} {
      error "[$macro getName]/[[$iterm getMTerm] getName]: [llength $registers] capture registers"
    }
    lassign [$iterm getAvgXY] ok x
    lappend captures [list $x [lindex $registers 0]]
  }
  set captures [lsort -integer -index 0 $captures]

  foreach parity {0 1} {
    set y [expr {$facing_down ? [$fence yMax] - ($parity + 1) * $row_step : [$fence yMin] + $parity * $row_step}]
    set orient R0
    foreach fence_row [$block getRows] {
      if {[lindex [$fence_row getOrigin] 1] == $y} {
        set orient [$fence_row getOrient]
      }
    }

    # on sites, inside the fence and clear of each other
    set row {}
    set places {}
    set next [$fence xMin]
    for {set index $parity} {$index < [llength $captures]} {incr index 2} {
      lassign [lindex $captures $index] x register
      set width [[$register getMaster] getWidth]
      set x [expr {[$fence xMin] + round(double($x - $width / 2 - [$fence xMin]) / $site) * $site}]
      set x [expr {max($x, $next)}]
      lappend row $register
      lappend places $x
      set next [expr {$x + $width}]
    }
    set limit [$fence xMax]
    for {set index [expr {[llength $row] - 1}]} {$index >= 0} {incr index -1} {
      set register [lindex $row $index]
      set x [expr {min([lindex $places $index], $limit - [[$register getMaster] getWidth])}]
      set x [expr {[$fence xMin] + (($x - [$fence xMin]) / $site) * $site}]
      set limit $x
      $register setOrient $orient
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      incr captured
    }
  }
}

# supplies of new cells
global_connect

write_db $::env(FLOW_DIR)/3_1_global.odb
log_status 3_1_global $start [format "density target %.2f, %d bank cells held in their fences, %d capture registers fixed under their pins" \
  $place_density $held $captured]
