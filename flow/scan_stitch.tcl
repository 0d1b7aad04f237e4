source flow/setup.tcl

set block [ord::get_db_block]

# functional clock port behind a net, through clock gates, muxes (functional input) and buffers
proc clock_source {net} {
  global clock_of_net
  set key [$net getName]
  if {[info exists clock_of_net($key)]} { return $clock_of_net($key) }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A0 A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
        break
      }
    }
  }
  set clock_of_net($key) $source
  return $source
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $q connect $net
  }
  return $net
}

# scan flops by clock family
set families [dict create clk_ck {} pclk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
  set family [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $families $family]} {
    error "scan flop [$inst getName] is clocked from '$family'"
  }
  dict lappend families $family $inst
  if {[regexp {sync[^./]*[./]first} [$inst getName]]} {
    lappend first_stages $inst
  }
}

# a synchroniser's first stage is stitched right before its second stage, so it never ends a chain
set leader [dict create]
set led {}
foreach inst $first_stages {
  foreach load [[output_net $inst] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [regexp {^sg13g2_sdf} [[[$load getInst] getMaster] getName]]} {
      dict set leader [[$load getInst] getName] $inst
      lappend led [$inst getName]
      break
    }
  }
}

# chains per family in proportion to its flops
set counts [dict map {family insts} $families { llength $insts }]
set total [tcl::mathop::+ {*}[dict values $counts]]
set pclk_chains [expr {max(1, round(double($scan_chains) * [dict get $counts pclk] / $total))}]
set chains_of [dict create clk_ck [expr {$scan_chains - $pclk_chains}] pclk $pclk_chains]
dict for {family count} $counts {
  if {$count > [dict get $chains_of $family] * $scan_chain_length} {
    error "$count $family flops do not fit [dict get $chains_of $family] chains of $scan_chain_length"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# order by location: equal vertical strips, one chain each, walked in horizontal bands that alternate direction
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
set chains {}
foreach family {clk_ck pclk} {
  set placed {}
  foreach inst [dict get $families $family] {
    if {[$inst getName] in $led} continue
    lappend placed [list {*}[centre $inst] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set strips [dict get $chains_of $family]
  set size [expr {int(ceil(double([llength $placed]) / $strips))}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set walk {}
    foreach item [lrange $placed [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]] {
      lassign $item x y inst
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend walk [list $row $key $inst]
    }
    set chain {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {
      set inst [lindex $item 2]
      if {[dict exists $leader [$inst getName]]} {
        lappend chain [dict get $leader [$inst getName]]
      }
      lappend chain $inst
    }
    lappend chains [list $family $chain]
  }
}

# stitch: scan_in to the head, each Q to the next scan data pin, the tail to scan_out
set index 0
set report [open $::env(REPORTS)/scan_chains.rpt w]
puts $report [format "%-6s %-7s %6s %10s  %s" chain family flops length_um "head, tail"]
foreach entry $chains {
  lassign $entry family chain
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  set length 0
  set last ""
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    if {$last ne ""} {
      lassign [centre $last] x0 y0
      lassign [centre $inst] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set last $inst
  }
  set old [$out_port getNet]
  if {$old ne "NULL"} { $out_port disconnect }
  $out_port connect $previous
  puts $report [format "%-6d %-7s %6d %10.0f  %s, %s" $index $family [llength $chain] \
    [expr {double($length) / [$block getDbUnitsPerMicron]}] [[lindex $chain 0] getName] [$last getName]]
  incr index
}
close $report

# remove the tie cells that held scan_out low
set removed 1
while {$removed} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$driver getMaster] getName]]} continue
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set removed 1
  }
}

write_db $::env(OUTPUT_DB)
