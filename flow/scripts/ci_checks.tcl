source [file dirname [info script]]/open.tcl

read_views
read_db $::env(FLOW_DIR)/3_2_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name count text} {
  global failures
  if {$count} {
    incr failures
    puts "FAIL  $name: $text"
  } else {
    puts "PASS  $name: $text"
  }
}

# constraints that match nothing
# OpenSTA only warns when a name in the SDC finds no object, so the warnings
# of the reading are counted.
utl::teeStringBegin
read_constraints
set text [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^.*STA-\d+.*not found.*$} $text]
result sdc [llength $unmatched] \
  [expr {[llength $unmatched] ? [join [lrange $unmatched 0 4] "; "] : "every name in the constraints matches an object"}]

# unconstrained endpoints, unclocked registers, loops
utl::teeStringBegin
check_setup -verbose
set text [string trim [utl::teeStringEnd]]
set findings [llength [regexp -all -line -inline {^.+$} $text]]
result constrained $findings [expr {$findings ? [string range $text 0 400] : "check_setup is clean"}]

# macros
set problems {}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
result macros [llength $problems] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $macros] macros locked, inside the core, on the grid, apart"}]

# supply pins
# Every supply pin must be on its net. Before legalization only the grid
# itself and the macros on it are judged by check_power_grid.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend open_pins "$net grid: $message"
  }
}
result supplies [llength $open_pins] \
  [expr {[llength $open_pins] ? [join [lrange $open_pins 0 4] "; "] : "every supply pin on its net, both grids connected"}]

if {$failures} {
  error "$failures CI checks failed"
}
