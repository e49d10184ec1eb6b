# Antenna cells at the SRAMs
# The flow's antenna check credits the driving cell's diffusion, and the
# kit's deck a diode that only a higher metal joins, so both passed nets into
# SRAM inputs whose gates the kit's stricter deck put at ratios up to 238
# (route-11). An antenna cell is put beside each SRAM signal input and beside
# each gate that an SRAM output drives.
# Tied inputs and clock pins get none. A cell is named after its pin, so the
# procedure can run again after any repair: a cell that a new buffer left on
# the wrong net is joined to its pin's net again, and new pins get new cells.
# Returns the number of cells added and joined again.

proc diode_name {inst pin} {
  return [string map {\\[ _ \\] _ [ _ ] _ / _} "antenna_[$inst getName]_$pin"]
}

proc signal_net {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# a site just outside the macro edge that holds the pin, or beside a cell
proc diode_site {inst iterm} {
  global row_height
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  if {$y <= ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMin] - round(2 * $row_height * $dbu)}]
  } else {
    set y [expr {[$box yMax] + round($row_height * $dbu)}]
  }
  return [list $x $y]
}

proc place_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set wanted {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![signal_net $net]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend wanted [list [diode_name $inst [[$iterm getMTerm] getName]] $inst $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {[$sink isInputSignal] && ![[$gate getMaster] isBlock]
              && [[$gate getMaster] getName] ne "sg13g2_antennanp"} {
            lappend wanted [list [diode_name $gate [[$sink getMTerm] getName]] $gate $sink]
          }
        }
      }
    }
  }

  set changed 0
  foreach entry [lsort -index 0 $wanted] {
    lassign $entry name inst iterm
    set net [$iterm getNet]
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      set diode [odb::dbInst_create $block $master $name]
      lassign [diode_site $inst $iterm] x y
      $diode setLocation [expr {$x - [$master getWidth] / 2}] $y
      $diode setPlacementStatus PLACED
    } elseif {[[$diode findITerm A] getNet] eq $net} {
      continue
    } else {
      [$diode findITerm A] disconnect
    }
    [$diode findITerm A] connect $net
    incr changed
  }
  return $changed
}
