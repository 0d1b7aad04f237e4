# Sign-off extracts with the kit's nominal rules and the technology LEF's cut resistances, then scales every
# capacitance to its RC corner through the SPEF's C_UNIT. The flow does the same, so that its slack and limits
# are read on the parasitics that sign-off reads.
proc extract_for_timing {spef corner} {
  file mkdir [file dirname $spef]
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef.nominal

  set in [open $spef.nominal]
  set text [read $in]
  close $in
  set scale [dict get $::rc_scale [lindex [split $corner _] 0]]
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$spef.nominal: no C_UNIT line of 1 PF to scale"
  }
  set out [open $spef w]
  puts -nonewline $out $text
  close $out
  file delete $spef.nominal

  read_spef $spef
}

# Port budgets count from the register whose clock arrival is nearest the mean when the constraints are read, so
# they are read again on the new parasitics.
proc constrain_on_parasitics {} {
  read_constraints
  set_propagated_clock [all_clocks]
}
