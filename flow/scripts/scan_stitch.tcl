source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/3_1_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domain of a register
# The clock pin is traced back through clock gates to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# scan flops by domain
set scan_masters [dict values $scan_flop_map]
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "[$inst getName] has no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {clock flops} $domains {
  puts "$clock: [llength $flops] scan flops"
}

# Serpentine order in bands of equal height from the north, so that every
# link of a chain is short.
proc serpentine {flops band} {
  set ordered {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor(-$y / $band))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $flop]
  }
  set ordered [lsort -real -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# chains of a domain
# A domain with several chains is cut into strips of equal count from west
# to east, one chain a strip, in the order of the scan pins.
set chains {}
foreach clock [lsort -unique [dict values $scan_chains]] {
  set numbers [lsort -integer [lmap {chain domain} $scan_chains {expr {$domain eq $clock ? $chain : [continue]}}]]
  set flops [lsort -real -index 1 [dict get $domains $clock]]
  set count [llength $numbers]
  set total [llength $flops]
  set part 0
  foreach chain $numbers {
    set first [expr {$part * $total / $count}]
    incr part
    set last [expr {$part * $total / $count - 1}]
    dict set chains $chain [serpentine [lrange $flops $first $last] $scan_band]
  }
}

# No chain ends on the first stage of a synchronizer, whose output would
# otherwise reach a scan output port.
# The nearest flop to the end that is no such stage moves to the end: with
# two first stages side by side there, swapping the last two flops only
# went back and forth.
dict for {chain flops} $chains {
  set last [expr {[llength $flops] - 1}]
  set index $last
  while {$index >= 0 && [regexp $sync_first_stage [[lindex $flops $index 0] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain holds only first stages of synchronizers"
  }
  if {$index < $last} {
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }
  dict set chains $chain $flops
}

# stitch
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

dict for {chain flops} $chains {
  set scan_in [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  set scan_out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create [ord::get_db_block] "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low. The tie is removed and the port joins the
  # last flop's output.
  set tied [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  $scan_out connect $previous
  puts [format "chain %d: %d flops, %s to %s" $chain [llength $flops] \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}

write_db $::env(FLOW_DIR)/3_2_stitch.odb
log_status 3_2_stitch $start [join [lmap {chain flops} $chains {format "%d:%d" $chain [llength $flops]}] " "]
