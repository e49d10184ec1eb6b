set flow_root [file normalize [file dirname [info script]]/../..]
source $flow_root/flow/settings.tcl

# Liberty names by corner, cells first and SRAMs second. The kit's fast
# SRAM view is characterized at -55 C, the fast cell view at -40 C.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc corner_libraries {corner} {
  global corner_views platform_dir sram_dir sram_masters
  lassign [dict get $corner_views $corner] cell_view sram_view
  set files [list $platform_dir/lib/sg13g2_stdcell_$cell_view.lib]
  foreach master $sram_masters {
    lappend files $sram_dir/lib/${master}_$sram_view.lib
  }
  return $files
}

proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_views {} {
  read_corners {slow fast}
}

# Every stage reads the constraints of the functional mode and then frees
# scan_en and scan_mode, so that the enable tree is buffered and shift paths
# get hold repair. The test controls carry an input delay for each domain,
# and only the paths of a delay's own domain are timed, since the controls
# are static while a domain runs.
proc read_constraints {} {
  global flow_root platform_dir

  read_sdc $flow_root/constraints/sts.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set test_inputs [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_inputs
  foreach from {clk_core clk_sample clk_reg} {
    foreach to {clk_core clk_sample clk_reg} {
      if {$from ne $to} {
        set_false_path -from [get_clocks $from] -through $test_inputs -to [get_clocks $to]
      }
    }
  }
  source $platform_dir/setRC.tcl
  # Clock nets are routed on Metal4 and Metal5 (settings.tcl), so the tree is
  # built and timed with Metal4's resistance. With the platform's clock wire
  # value, four times higher, the tree was balanced for wires that routing
  # then made faster, and the clk_core skew grew from 1.2 to 2.9 ns.
  set_wire_rc -clock -layer Metal4
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# After the clock tree, stages pass built 1: the constraints then count port
# budgets from the propagated clock arrival, at the late change's period.
proc open_stage {odb {built 0}} {
  global tree_core_period
  set ::clock_tree_built $built
  if {$built} {
    set ::env(CORE_PERIOD) $tree_core_period
  }
  read_views
  read_db $odb
  read_constraints
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_layers
  }
}

# one line of build/flow/STATUS.txt per stage
proc log_status {stage start text} {
  set seconds [expr {[clock seconds] - $start}]
  set file [open $::env(FLOW_DIR)/STATUS.txt a]
  puts $file [format "%-14s %5d s  %s" $stage $seconds $text]
  close $file
  puts "status: $stage $seconds s $text"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value origin grid} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

# Repair cells join no group, and the bank fences with the macro halos beside
# them fill the channels between banks, so a buffer that repair puts there
# cannot be legalized. Each such cell joins the fence nearest to it.
proc join_fences {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(45.0 * $dbu)}]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    lappend fences $group [lindex [$region getBoundaries] 0]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance $reach
    foreach {group fence} $fences {
      if {$x < [$fence xMin] || $x > [$fence xMax]} {
        continue
      }
      set distance [expr {max(0, max([$fence yMin] - $y, $y - [$fence yMax]))}]
      if {$distance <= $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $best addInst $inst
      incr joined
    }
  }
  return $joined
}

# Bank channels from the fences: for each channel its centre y, west and
# east ends in database units, and the names of its fence groups.
proc bank_channels {} {
  global channel_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channels {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    set found -1
    for {set index 0} {$index < [llength $channels]} {incr index} {
      if {abs([lindex $channels $index 0] - $center) < round($channel_height * $dbu)} {
        set found $index
      }
    }
    if {$found < 0} {
      lappend channels [list $center [$box xMin] [$box xMax] [list [$group getName]]]
    } else {
      lassign [lindex $channels $found] y west east members
      lset channels $found [list [expr {($y + $center) / 2}] [expr {min($west, [$box xMin])}] \
        [expr {max($east, [$box xMax])}] [concat $members [$group getName]]]
    }
  }
  return $channels
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# index in bank_channels of the channel whose fences hold the pin's cell, or -1
proc channel_index {iterm channels} {
  set group [[$iterm getInst] getGroup]
  if {$group eq "NULL"} {
    return -1
  }
  for {set index 0} {$index < [llength $channels]} {incr index} {
    if {[$group getName] in [lindex $channels $index 3]} {
      return $index
    }
  }
  return -1
}
