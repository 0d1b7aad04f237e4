read_db $::env(INPUT_DB)

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

write_verilog $::env(OUTPUT)
