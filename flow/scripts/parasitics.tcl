source [file join [file dirname [info script]] spef.tcl]

# Parasitics for the reports: extracted where the database is detail-routed,
# else estimated from global routing or placement. Returns whether they were
# extracted and what they are.
proc load_parasitics {spef} {
  global platform_dir
  set block [ord::get_db_block]
  set wired 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set wired 1
      break
    }
    if {!$guided && [llength [$net getGuides]]} {
      set guided 1
    }
  }
  if {$wired} {
    # as the sign-off command extracts (spef.tcl), one SPEF for each corner
    set prefix [file rootname $spef]
    if {[catch {extract_corners $spef $prefix {slow fast}} message]} {
      fail "extraction: $message"
    }
    foreach corner {slow fast} {
      read_spef -corner $corner ${prefix}_$corner.spef
      file delete ${prefix}_$corner.spef
    }
    file delete $spef
    return [list 1 "extracted with the platform's RC rules and the kit's cut resistances, wire capacitance x[dict get $::spef_corner_scales slow] at slow and x[dict get $::spef_corner_scales fast] at fast"]
  }
  if {$guided} {
    estimate_parasitics -global_routing
    return [list 0 "ESTIMATED from global routing, since the database is not detail-routed"]
  }
  estimate_parasitics -placement
  return [list 0 "ESTIMATED from placement, since the database has no routing"]
}

# Drivers without parasitics, and the counts of unannotated and partly
# annotated drivers. Only drivers with loads are returned: dummy clock loads
# and the unused A_DOUT pins of the banks have no parasitics.
proc loaded_unannotated {} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)Found (\d+) partially unannotated drivers} $text -> \
          unannotated listed partial]} {
    fail "unreadable parasitic annotation report"
  }
  set loaded {}
  foreach pin_name [split [string trim $listed] \n] {
    set pin_name [string trim $pin_name]
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      fail "unannotated driver $pin_name not found"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $pin_name
    }
  }
  return [list $loaded $unannotated $partial]
}
