source [file dirname [info script]]/views_open.tcl
set start [clock seconds]
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# One corner alone is loaded. With several corners loaded, the model of the
# fast corner took its clock-to-output delays from the slow one.
read_corners $corner
read_db $::env(VIEW_REV)/6_final.odb
read_spef $view_dir/sts_$corner.spef

# func constraints without drivers
# The input drivers are left out, because write_timing_model counts the
# driving cell of the clock port into every arc. Port delays, loads and
# derates are set aside by the command itself.
set source [open $view_dir/sts_func.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -glob $lines {set_driving_cell *}]
set model_sdc [file tempfile model_sdc_name sts_model.sdc]
puts $model_sdc [join $kept \n]
close $model_sdc
read_sdc $model_sdc_name
file delete $model_sdc_name

write_timing_model -library_name sts_$corner -cell_name sts $view_dir/sts_$corner.lib

view_status views_lib_$corner $start "[llength [corner_libraries $corner]] Liberty files, [expr {[llength $lines] - [llength $kept]}] driving cells left out"
