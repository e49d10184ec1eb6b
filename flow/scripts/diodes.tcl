# Antenna cells at the SRAMs
# The flow's antenna check credits the driving cell's diffusion, and the
# kit's deck a diode that only a higher metal joins, so both passed nets into
# SRAM inputs whose gates the kit's stricter deck put at ratios up to 238
# (route-11). An antenna cell is put beside each SRAM signal input and beside
# each gate that an SRAM output drives, and beside the enable input of each
# clock gate. Clock pins get none. A tied SRAM input gets one only where its tie cell
# stands farther than tie_diode_reach from the pin (design review P1): the
# fence rows beside the banks hold about 2,500 tie cells, one a pin, and
# legalization left some of them up to 300 um away, where the stricter deck
# found 7 places over 200 on tied BIST address pins (route-12). Every tied
# input got a cell in route-3 (3,579 cells in all), and global routing
# overflowed over the north banks. A cell is named after its pin, so the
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

# an input tied by a cell that stands farther than tie_diode_reach from it
proc far_tie {iterm} {
  global tie_diode_reach
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set reach [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      return [expr {$reach > $tie_diode_reach * $dbu}]
    }
  }
  return 0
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

# Tie cells of SRAM inputs that stand farther than tie_diode_reach from their
# pin are moved to the pin's site before global routing, and detailed
# placement then takes them to the nearest free site. Antenna cells on every
# such input instead (296 on route-12's tree database) crowded the channels,
# and the global router's incremental pass stopped on a tie net there
# (GRT-0183, trial on commit 8103842). Returns the number of cells moved.
proc move_far_ties {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![far_tie $iterm]} {
        continue
      }
      set net [$iterm getNet]
      set loads 0
      set tie ""
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        } elseif {[$other isOutputSignal]} {
          set tie [$other getInst]
        }
      }
      if {$loads != 1 || $tie eq "" || [$tie isFixed] || [$tie isDoNotTouch]} {
        continue
      }
      lassign [diode_site $inst $iterm] x y
      $tie setLocation [expr {$x - [[$tie getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
  return $moved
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
      if {[$iterm isInputSignal] && [far_tie $iterm]} {
        lappend wanted [list [diode_name $inst [[$iterm getMTerm] getName]] $inst $iterm]
        continue
      }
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

  # The enable input of each clock gate gets one too: its net comes from
  # the enable logic, which may stand far from the gate at its registers,
  # and the gate's small input took route-14's one place over 200 in the
  # stricter deck (201.2 on u_refine.u_gate_pass.u_cell, design review P1).
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm GATE]
    if {$iterm ne "NULL" && [signal_net [$iterm getNet]]} {
      lappend wanted [list [diode_name $inst GATE] $inst $iterm]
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
