# the trial top's DEF without its via definitions, so that the stream keeps no grid vias
/^VIAS [0-9]+ ;/ { skip = 1; next }
skip && /^END VIAS/ { skip = 0; next }
!skip
