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

proc view_status {name start text} {
  set seconds [expr {[clock seconds] - $start}]
  set file [open $::env(VIEW_REV)/STATUS.txt a]
  puts $file [format "%-14s %5d s  %s" $name $seconds $text]
  close $file
  puts "status: $name $seconds s $text"
}

proc view_fail {name text} {
  puts "FAIL $name: $text"
  exit 1
}
