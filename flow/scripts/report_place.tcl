source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

set period [get_property [get_clocks clk_core] period]
file mkdir $::env(FLOW_DIR)/reports
set report [open $::env(FLOW_DIR)/reports/place_clk_core_[format %.4f $period].txt w]

proc say {text} {
  upvar report report
  puts $report $text
  puts $text
}

proc ns {value} {
  return [format "%.3f" $value]
}

# logic levels: cell outputs along the data path
proc levels {path} {
  set count 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr count
    }
  }
  return $count
}

say "placed timing at the slow corner, clk_core period [format %.4f $period] ns, 5% derates, setup uncertainty 3%"
say ""

# summary by clock
# Path objects live only until the next search, so every figure is taken
# from its own search at once.
proc worst {delay clock} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1] {
    get_property $path slack
  }]
  return [expr {[llength $slacks] ? [ns [tcl::mathfunc::min {*}$slacks]] : "-"}]
}

proc total {clock} {
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [ns $tns]
}

say [format "%-12s %10s %10s %10s" clock "setup WNS" "setup TNS" "hold WNS"]
foreach clock {clk_core clk_sample clk_reg} {
  say [format "%-12s %10s %10s %10s" $clock [worst max $clock] [total $clock] [worst min $clock]]
}
say ""

# worst paths
say "worst setup paths of clk_core, one per endpoint"
say [format "%8s %6s  %s" slack levels "start -> end"]
set rows {}
foreach path [find_timing_paths -path_delay max -to [get_clocks clk_core] -group_path_count 15 -endpoint_path_count 1] {
  lappend rows [list [get_property $path slack] [levels $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 14] {
  lassign $row slack count from to
  say [format "%8s %6d  %s -> %s" [ns $slack] $count $from $to]
}
say ""

# bank read paths
# The budget for the wire from B_DOUT to its capture register and the clock
# skew between them is 0.44 ns. Clocks are ideal before the tree, so the skew
# term is zero here.
say "bank read paths, B_DOUT to capture register; length from pin to register pin in um"
say [format "%-6s %6s %10s %10s %10s %12s" bank paths "min slack" "max wire" "max length" "wire+skew<=0.44"]
set all_slack {}
set all_wire {}
set over 0
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list $x $y]
}
for {set bank 0} {$bank < 8} {incr bank} {
  set paths [find_timing_paths -from [get_pins "g_bank\[$bank\].u_bank.u_macro/B_DOUT*"] \
               -path_delay max -group_path_count 64 -endpoint_path_count 1]
  set slacks {}
  set wires {}
  set lengths {}
  foreach path $paths {
    set points [get_property $path points]
    set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    lassign [pin_location [get_property [lindex $points 0] pin]] x0 y0
    lassign [pin_location [get_property [lindex $points end] pin]] x1 y1
    lappend lengths [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    lappend slacks [get_property $path slack]
    lappend wires $wire
    if {$wire > 0.44} {
      incr over
    }
  }
  lappend all_slack {*}$slacks
  lappend all_wire {*}$wires
  say [format "%-6d %6d %10s %10s %10.1f %12s" $bank [llength $paths] [ns [tcl::mathfunc::min {*}$slacks]] \
    [ns [tcl::mathfunc::max {*}$wires]] [tcl::mathfunc::max {*}$lengths] \
    [expr {[tcl::mathfunc::max {*}$wires] <= 0.44 ? "met" : "missed"}]]
}
set bank_paths [llength $all_slack]
set bank_slack [tcl::mathfunc::min {*}$all_slack]
set bank_wire [tcl::mathfunc::max {*}$all_wire]
say [format "all    %6d %10s %10s %12s" $bank_paths [ns $bank_slack] [ns $bank_wire] "$over over"]
say ""

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
say [format "utilization %.1f%%: %d cells %.0f um2, macros %.0f um2, core %.0f um2" \
  $utilization $cells $cell_area $macro_area $core_area]
close $report

log_status report_[format %.4f $period] $start [format "clk_core %.4f ns: WNS %s ns, bank reads %d paths, min slack %s ns, max wire %s ns, utilization %.1f%%" \
  $period [ns [sta::time_sta_ui [sta::worst_slack_cmd max]]] $bank_paths [ns $bank_slack] [ns $bank_wire] $utilization]
