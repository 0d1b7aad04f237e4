source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan enable net
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# swap every flop for its scan twin under the same name, scan data pins left open for the stitch
set swapped 0
set untouched {}
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {![dict exists $twins $kind]} {
    if {![regexp {^sg13g2_(df|dl|sdf)} $kind]} continue
    lappend untouched "[$inst getName] $kind"
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $kind]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set report [open $::env(REPORTS)/scan_insert.rpt w]
puts $report "swapped $swapped"
puts $report "sequential cells without a scan twin [llength $untouched]"
foreach line $untouched {
  puts $report "  $line"
}
close $report

write_db $::env(OUTPUT_DB)
