source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/3_2_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare cells are found by the prefix spare_ alone, so no other cell or net
# may carry it.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match spare_* [$object getName]]} {
    error "[$object getName] already carries the spare prefix"
  }
}

# masters
set masters {}
foreach {role name} [concat $spare_cells tie $spare_tie] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    error "no cell $name in the platform LEF and Liberty"
  }
  dict set masters $role $master
}
set tie_master [dict get $masters tie]
set masters [dict remove $masters tie]
set tie_output ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}

# registers and placed cells
set cells {}
set registers {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cells [list $x $y [$inst getGroup]]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isSequential]} {
    lappend registers [list [$inst getName] $x $y]
  }
}
set cell_area [expr {$cell_area / ($dbu * $dbu)}]

# keep-outs: macros with their halo, and the bank fences
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_at {x y} {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# the placed cell nearest to a point: its centre and group
proc nearest_cell {x y} {
  set best ""
  set best_distance inf
  foreach cell $::cells {
    lassign $cell cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}

proc distance {register module} {
  return [expr {hypot([lindex $register 1] - [lindex $module 0], [lindex $register 2] - [lindex $module 1])}]
}

# grid
# A point on a macro, its halo or a fence moves to the nearest placed cell,
# and joins that cell's fence if it has one.
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / ($spare_pitch_x * $dbu)))}]
set rows [expr {int(ceil([$core dy] / ($spare_pitch_y * $dbu)))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set modules {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set group NULL
    if {![free_at $x $y]} {
      lassign [nearest_cell $x $y] x y group
    }
    dict set modules "${row}_$column" [list $x $y $group]
  }
}
set grid_points [dict size $modules]

# owners: for every register, its nearest module and the distance
proc assign {registers modules} {
  set owners {}
  foreach register $registers {
    set best ""
    set best_distance inf
    dict for {name module} $modules {
      set distance [distance $register $module]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    lappend owners [list $best $best_distance]
  }
  return $owners
}

# Modules are dropped, those serving fewest registers first, while every
# register they serve stays within reach of another.
set reach [expr {$spare_reach * $dbu}]
set owners [assign $registers $modules]
set served {}
dict for {name module} $modules {
  dict set served $name 0
}
foreach owner $owners {
  dict incr served [lindex $owner 0]
}
foreach {name count} [lsort -stride 2 -index 1 -integer $served] {
  set others [dict remove $modules $name]
  set needed 0
  foreach register $registers owner $owners {
    if {[lindex $owner 0] ne $name} {
      continue
    }
    set covered 0
    dict for {other module} $others {
      if {[distance $register $module] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    set modules $others
    set owners [assign $registers $modules]
  }
}
set dropped [expr {$grid_points - [dict size $modules]}]

# the free grid name nearest to a point
proc grid_name {x y} {
  global core pitch_x pitch_y rows columns modules
  set best ""
  set best_distance inf
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {[dict exists $modules "${row}_$column"]} {
        continue
      }
      set distance [expr {hypot([$core xMin] + ($column + 0.5) * $pitch_x - $x, [$core yMin] + ($row + 0.5) * $pitch_y - $y)}]
      if {$distance < $best_distance} {
        set best "${row}_$column"
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no free grid name for a module at ($x, $y)"
  }
  return $best
}

# Registers still out of reach get a module at the centre of those near
# the farthest of them, moved to the nearest placed cell.
set added 0
while {1} {
  set far {}
  foreach register $registers owner $owners {
    if {[lindex $owner 1] > $reach} {
      lappend far [concat $register [lindex $owner 1]]
    }
  }
  if {![llength $far]} {
    break
  }
  set worst [lindex [lsort -real -decreasing -index 3 $far] 0]
  set near {}
  foreach register $far {
    if {[distance $register [lrange $worst 1 2]] <= $reach} {
      lappend near $register
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap register $near {lindex $register 1}]] / [llength $near]}]
  set y [expr {[tcl::mathop::+ {*}[lmap register $near {lindex $register 2}]] / [llength $near]}]
  set module [nearest_cell $x $y]
  if {[distance $worst $module] > $reach} {
    set module [nearest_cell [lindex $worst 1] [lindex $worst 2]]
  }
  dict set modules [grid_name {*}[lrange $module 0 1]] $module
  set owners [assign $registers $modules]
  if {[incr added] > $grid_points} {
    error "registers out of reach after $added added modules"
  }
}

# module cells
# Cells are laid out in rows of about half the module's width around its
# point, and detailed placement legalizes them.
set module_width 0
foreach {role master} $masters {
  incr module_width [$master getWidth]
}
set input_count 0
foreach {role master} $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr input_count
    }
  }
}
incr module_width [expr {int(ceil(double($input_count) / $spare_tie_fanout)) * [$tie_master getWidth]}]
set row_width [expr {$module_width / 2}]
set site [expr {round($site_width * $dbu)}]
set height [expr {round($row_height * $dbu)}]

proc place_cells {insts x y group} {
  global row_width site height core
  set left [expr {$x - $row_width / 2}]
  set at_x $left
  set at_y [expr {$y - $height}]
  foreach inst $insts {
    if {$at_x - $left >= $row_width} {
      set at_x $left
      incr at_y $height
    }
    $inst setLocation [expr {int([snap_up $at_x [$core xMin] $site])}] [expr {int([snap_up $at_y [$core yMin] $height])}]
    $inst setPlacementStatus PLACED
    incr at_x [[$inst getMaster] getWidth]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
  }
}

# Reset is tied low with clock and data, so an unused flop holds Q at 0 and
# shows no unknown state in a gate-level simulation.
set spares {}
set spare_area 0.0
set spare_count 0
set joined 0
dict for {name module} [lsort -stride 2 -dictionary $modules] {
  lassign $module x y group
  set insts {}
  set inputs {}
  foreach {role master} $masters {
    set inst [odb::dbInst_create $block $master spare_${name}_$role]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  # A tie cell and its net differ in name, because a Verilog netlist holds
  # cells and nets in one scope.
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_cell$ties]
    set net [odb::dbNet_create $block spare_${name}_tie$ties]
    [$tie findITerm $tie_output] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend insts $tie
    incr ties
  }
  place_cells $insts $x $y $group
  lappend spares {*}$insts
  foreach inst $insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  incr spare_count [llength $insts]
  if {$group ne "NULL"} {
    incr joined
  }
}

# Supplies are connected first, since global_connect skips dont_touch cells.
# The flops are marked too. The tree builder never meets them, because their
# clock pins are on tie nets, not on a clock net.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}

# coverage
set worst_distance 0
set worst_register ""
foreach register $registers owner $owners {
  if {[lindex $owner 1] >= $worst_distance} {
    set worst_distance [lindex $owner 1]
    set worst_register [lindex $register 0]
  }
}
set module_count [dict size $modules]
puts [format "%d grid points, %d dropped, %d added, %d in bank fences" $grid_points $dropped $added $joined]
puts [format "%d registers, farthest %s at %.1f um" [llength $registers] $worst_register [expr {$worst_distance / $dbu}]]

write_db $::env(FLOW_DIR)/3_2_spares.odb
log_status 3_2_spares $start [format "%d modules on a %.1f x %.1f um grid, %d cells of %d each, %.0f um2, %.2f%% of %.0f um2 of cells; register at most %.1f um from a module (%s)" \
  $module_count [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $spare_count [expr {$spare_count / $module_count}] \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area [expr {$worst_distance / $dbu}] $worst_register]
