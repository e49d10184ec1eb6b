source [file dirname [info script]]/open.tcl
set start [clock seconds]

# Extraction runs in a process of its own: extracted in the process that
# repairs and routes again, the router refused the extracted wires (DRT-1010).
open_stage $::env(FLOW_DIR)/5_2_route.odb 1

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
set cuts [kit_cut_resistances $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set rules $platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set raw $::env(FLOW_DIR)/5_3_extract.spef
write_spef $raw

# Corner spread: wire capacitance 12% over nominal at the slow corner and 12%
# under it at the fast one, as in the sign-off's parasitics (max RC at slow,
# min RC at fast, about 11% from nominal), written as the SPEF's C_UNIT.
proc scale_spef {raw out scale} {
  set in [open $raw]
  set text [read $in]
  close $in
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "$raw has no '*C_UNIT 1 PF' line"
  }
  set f [open $out w]
  puts -nonewline $f $text
  close $f
}
scale_spef $raw $::env(FLOW_DIR)/5_3_extract_slow.spef 1.12
scale_spef $raw $::env(FLOW_DIR)/5_3_extract_fast.spef 0.88

log_status 5_3_extract $start "parasitics of [llength [[ord::get_db_block] getNets]] nets from the platform's RC rules, the kit's cut resistances ([join [dict values $cuts] /] ohm), capacitance x1.12 at slow and x0.88 at fast"
