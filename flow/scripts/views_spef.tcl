source [file dirname [info script]]/views_open.tcl
set start [clock seconds]
set view_dir $::env(VIEW_DIR)

read_db $::env(VIEW_REV)/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $view_dir/sts.spef.raw

# one file for every corner
# The kit's only extraction deck has a single RC model, so the one SPEF
# serves the slow, typical and fast timing corners alike. A comment after
# the header says so.
set source [open $view_dir/sts.spef.raw]
set target [open $view_dir/sts.spef.new w]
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
puts $target "// RC from IHP_rcx_patterns.rules, the kit's only extraction deck with one RC model: this file serves the slow, typ and fast corners"
fcopy $source $target
close $source
close $target
file rename -force $view_dir/sts.spef.new $view_dir/sts.spef
file delete $view_dir/sts.spef.raw

view_status views_spef $start "[llength [[ord::get_db_block] getNets]] nets extracted, one RC corner for slow, typ and fast"
