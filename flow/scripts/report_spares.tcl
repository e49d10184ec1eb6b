source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# modules by name
set modules {}
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> row column]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend modules "$row $column" [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
}
if {![dict size $modules]} {
  error "no spare cells in 3_place.odb"
}
set centres {}
dict for {key points} $modules {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set centres $key [list $x $y]
}

# pitch: the median spacing of modules next to each other in a grid row or column
proc median_pitch {centres axis} {
  set spacings {}
  set other [expr {1 - $axis}]
  set coordinate [expr {$axis ? 0 : 1}]
  dict for {key centre} $centres {
    set steps 0
    dict for {next next_centre} $centres {
      set step [expr {[lindex $next $axis] - [lindex $key $axis]}]
      if {[lindex $key $other] == [lindex $next $other] && $step > 0 && ($steps == 0 || $step < $steps)} {
        set steps $step
        set found $next_centre
      }
    }
    if {$steps} {
      lappend spacings [expr {abs([lindex $found $coordinate] - [lindex $centre $coordinate]) / $steps}]
    }
  }
  if {![llength $spacings]} {
    return 0.0
  }
  set spacings [lsort -real $spacings]
  return [lindex $spacings [expr {[llength $spacings] / 2}]]
}
set pitch_x [expr {[median_pitch $centres 1] / $dbu}]
set pitch_y [expr {[median_pitch $centres 0] / $dbu}]

# register coverage
set worst 0.0
set worst_register ""
set registers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  if {![$master isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  dict for {key centre} $centres {
    set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
  }
}
set worst [expr {$worst / $dbu}]

file mkdir $::env(FLOW_DIR)/reports
set report [open $::env(FLOW_DIR)/reports/place_spares.txt w]
puts $report [format "modules          %d" [dict size $modules]]
puts $report [format "pitch            %.1f um in x, %.1f um in y" $pitch_x $pitch_y]
puts $report [format "cells            %d, %.1f a module" $cells [expr {double($cells) / [dict size $modules]}]]
puts $report [format "area             %.0f um2, %.2f%% of %.0f um2 of standard cells" $area [expr {100.0 * $area / $cell_area}] $cell_area]
puts $report [format "farthest register %s, %.1f um from its nearest module (%d registers)" $worst_register $worst $registers]
puts $report ""
puts $report [format "%-8s %-8s %10s %10s %6s" row column "x um" "y um" cells]
foreach key [lsort -dictionary [dict keys $centres]] {
  lassign [dict get $centres $key] x y
  puts $report [format "%-8d %-8d %10.1f %10.1f %6d" {*}$key [expr {$x / $dbu}] [expr {$y / $dbu}] [llength [dict get $modules $key]]]
}
close $report

log_status report_spares $start [format "%d modules, pitch %.1f x %.1f um, %d cells, %.0f um2 (%.2f%% of cells), farthest register %.1f um (%s)" \
  [dict size $modules] $pitch_x $pitch_y $cells $area [expr {100.0 * $area / $cell_area}] $worst $worst_register]
