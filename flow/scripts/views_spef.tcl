source [file dirname [info script]]/views_open.tcl
source [file dirname [info script]]/spef.tcl
set start [clock seconds]
set view_dir $::env(VIEW_DIR)
set corners {slow typ fast}

read_db $::env(VIEW_REV)/6_final.odb

# One SPEF for each corner, extracted as the sign-off command extracts
# (spef.tcl): the platform's RC rules, the kit's cut resistances, and wire
# capacitance x1.12 at slow, x1.0 at typ and x0.88 at fast. A comment after
# each header says so.
set cuts [extract_corners $view_dir/sts.spef.raw $view_dir/sts.spef.scaled $corners]
foreach corner $corners {
  set scale [dict get $spef_corner_scales $corner]
  set source [open $view_dir/sts.spef.scaled_$corner.spef]
  set target [open $view_dir/sts_$corner.spef.new w]
  set header 0
  while {[gets $source line] >= 0} {
    puts $target $line
    if {[string match {\*L_UNIT *} $line]} {
      set header 1
      break
    }
  }
  if {!$header} {
    view_fail views_spef "no *L_UNIT line in the SPEF header"
  }
  puts $target "// RC from IHP_rcx_patterns.rules with the kit's cut resistances ([join [dict values $cuts] /] ohm), wire capacitance x$scale: the $corner corner"
  fcopy $source $target
  close $source
  close $target
  file rename -force $view_dir/sts_$corner.spef.new $view_dir/sts_$corner.spef
  file delete $view_dir/sts.spef.scaled_$corner.spef
}
file delete $view_dir/sts.spef.raw

view_status views_spef $start "[llength [[ord::get_db_block] getNets]] nets extracted, kit cut resistances, one SPEF each for [join $corners {, }] (capacitance x[join [lmap corner $corners {dict get $spef_corner_scales $corner}] {, x}])"
