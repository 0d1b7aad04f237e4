read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# the reference has no scan outputs, so the copy drops them and keeps their nets inside
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(OUTPUT)
