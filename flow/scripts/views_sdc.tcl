source [file dirname [info script]]/views_open.tcl
set start [clock seconds]
set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)

read_corners {slow fast}
read_db $::env(VIEW_REV)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $view_dir/sts_$corner.spef
}

# constraints of the mode
# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read on the routed tree with its parasitics, and the flag
# tells the arrival procedure that the tree is built. Each port delay is then
# written against the register clock pin that it was measured at.
set ::clock_tree_built 1
set sdc [dict get {func sts.sdc shift sts_shift.sdc} $mode]
read_sdc $flow_root/constraints/$sdc
set_propagated_clock [all_clocks]

set periods {}
foreach clock {clk_core clk_sample clk_reg} {
  lappend periods $clock [format %.4f [get_property [get_clocks $clock] period]]
}
if {$mode eq "func" && abs([dict get $periods clk_core] - $::env(CORE_PERIOD)) > 1e-4} {
  view_fail views_sdc_$mode "clk_core has a period of [dict get $periods clk_core] ns, not $::env(CORE_PERIOD) ns"
}

write_sdc -no_timestamp -digits 4 $view_dir/sts_$mode.sdc

view_status views_sdc_$mode $start "flat SDC of $sdc, [join $periods { }] ns"
