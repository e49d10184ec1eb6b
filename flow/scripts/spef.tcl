# Extraction as the sign-off command extracts, for the routed repair, the
# late change's rounds, the project's own reports and the hand-off views:
# the kit's cut resistances, the platform's RC rules, and wire capacitance
# spread over the corners.

# Wire capacitance 12% over nominal at the slow corner and 12% under it at
# the fast one, as in the sign-off's parasitics (max RC at slow, min RC at
# fast, about 11% from nominal), written as the SPEF's C_UNIT.
set spef_corner_scales {slow 1.12 typ 1.0 fast 0.88}

# The platform's RC script gives every via 2 ohm; the kit's technology LEF
# gives each cut layer its own resistance (Cont 22, Via1 to Via4 20 ohm),
# which the sign-off's extraction uses too ('signoff help timing', corners).
proc kit_cut_resistances {lef} {
  set cuts {}
  set layer ""
  set type ""
  set f [open $lef]
  while {[gets $f line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> t]} {
      set type $t
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set type ""
    }
  }
  close $f
  if {[dict size $cuts] < 7} {
    error "found [dict size $cuts] cut resistances in $lef, expected 7: $cuts"
  }
  return $cuts
}

# Sets the kit's cut resistances on the loaded technology (the database on
# disk is not changed) and returns them.
proc use_kit_cut_resistances {} {
  set cuts [kit_cut_resistances $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  return $cuts
}

# Copies a SPEF with its capacitance unit multiplied by scale.
proc scale_spef {in out scale} {
  set f [open $in]
  set text [read $f]
  close $f
  if {![regexp -line {^\*C_UNIT (\S+) PF$} $text -> unit]} {
    error "$in has no '*C_UNIT <value> PF' line"
  }
  set scaled [format %.6g [expr {$unit * $scale}]]
  regsub -line {^\*C_UNIT \S+ PF$} $text "*C_UNIT $scaled PF" text
  set f [open $out w]
  puts -nonewline $f $text
  close $f
}

# Extracts the loaded database once with the kit's cut resistances and
# writes raw (nominal) and one scaled copy for each corner named, at
# prefix_CORNER.spef. Returns the cut resistances.
proc extract_corners {raw prefix corners} {
  global platform_dir spef_corner_scales
  set rules $platform_dir/IHP_rcx_patterns.rules
  if {![file exists $rules]} {
    error "RC rules $rules not found"
  }
  set cuts [use_kit_cut_resistances]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $raw
  foreach corner $corners {
    scale_spef $raw ${prefix}_$corner.spef [dict get $spef_corner_scales $corner]
  }
  return $cuts
}
