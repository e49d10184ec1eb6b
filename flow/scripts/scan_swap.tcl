source [file dirname [info script]]/open.tcl
set start [clock seconds]

open_stage $::env(FLOW_DIR)/2_3_pins.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Each flop is replaced by the scan flop of the same drive, under its own
# name and in its own fence. odb cannot swap masters whose pins differ, so
# the instance is created anew. The scan data inputs are stitched after
# global placement, and the scan enable is connected now so that placement
# sees its net.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $old_master]} {
    continue
  }
  set master [$db findMaster [dict get $scan_flop_map $old_master]]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}

# no plain flop left
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a plain flop"
  }
}

write_db $::env(FLOW_DIR)/2_4_scan.odb
log_status 2_4_scan $start "$swapped flops replaced by scan flops"
