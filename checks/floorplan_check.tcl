source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(CHECK_STAGE)
set failures 0

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set die [$block getDieArea]
set core [$block getCoreArea]

# outline, 3:2 with the long side east-west
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - $core_aspect) <= 0.03}] \
  [format "die %.1f x %.1f um, ratio %.3f against %.2f" [um [$die dx]] [um [$die dy]] $ratio $core_aspect]

# starting utilization, synthesized cells and SRAMs over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {$stage eq "start"} {
  verdict utilization [expr {abs($utilization - $core_utilization) <= 1.0}] \
    [format "%.1f%% against %d%%" $utilization $core_utilization]
} else {
  puts [format "note utilization       %.1f%% after placement and repair" $utilization]
}

# routing layers, signals up to Metal5 and supplies up to TopMetal1
set tech [$block getTech]
set signal_top [[$tech findLayer Metal5] getRoutingLevel]
set supply_top [[$tech findLayer TopMetal1] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  set top [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} { lappend high_pins [$bterm getName] }
    }
  }
}
verdict routing_layers [expr {$signal_layers eq "Metal1-Metal5" && ![llength $high_pins]}] \
  "signal layers $signal_layers, [llength $high_pins] pins above their top layer [lrange $high_pins 0 3]"

# pin sides
set wrong_side {}
set core_x [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    core* { set edge north }
    dfi_* - clk_ck - rst_n - fabric_phase { set edge south }
    apb_* - pclk - presetn { set edge west }
    scan_* { set edge east }
    default { set edge unknown }
  }
  set box [$bterm getBBox]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$side ne $edge} { lappend wrong_side "$name $side" }
  if {[regexp {^core([0-3])_} $name -> number]} { dict lappend core_x $number [$box xMin] }
  if {$name eq "clk_ck"} { set clock_x [$box xMin] }
}
verdict pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 3]"
set means [lmap number {0 1 2 3} {
  set xs [dict get $core_x $number]
  expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}
}]
verdict core_order [expr {$means eq [lsort -real $means]}] "mean x of core0 to core3 [lmap x $means {format %.0f [um $x]}] um"
set offset [expr {abs([um $clock_x] - [um [$die xMax]] / 2.0)}]
verdict clock_pin [expr {$offset <= 0.05 * [um [$die dx]]}] [format "clk_ck %.0f um from the south centre" $offset]

# every signal pin at its place in the release order view, by name, edge, layer and centre
proc edge_of {box die} {
  expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
    [$box xMax] == [$die xMax] ? "east" : [$box xMin] == [$die xMin] ? "west" : "inside"}
}
set reference [expr {[info exists ::env(RELEASE_ORDER)] ? $::env(RELEASE_ORDER) : ""}]
if {$reference eq "" || ![file readable $reference]} {
  verdict release_pins 0 "no release pin order view '$reference' to compare with"
} else {
  set kept [dict create]
  set in [open $reference]
  while {[gets $in line] >= 0} {
    if {[string match #* $line] || [string match "pin *" $line] || [string trim $line] eq ""} continue
    lassign [regexp -all -inline {\S+} $line] name edge layer x y
    dict set kept $name [format "%s %s %.3f %.3f" $edge $layer $x $y]
  }
  close $in
  set placed [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes [concat {*}[lmap pin [$bterm getBPins] { $pin getBoxes }]]
    if {[llength $boxes] != 1} {
      dict set placed [$bterm getName] "[llength $boxes] shapes"
      continue
    }
    set box [lindex $boxes 0]
    dict set placed [$bterm getName] [format "%s %s %.3f %.3f" [edge_of $box $die] [[$box getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set moved {}
  set missing {}
  dict for {name place} $kept {
    if {![dict exists $placed $name]} {
      lappend missing $name
    } elseif {[dict get $placed $name] ne $place} {
      lappend moved "$name [dict get $placed $name] against $place"
    }
  }
  set added [lmap name [dict keys $placed] { expr {[dict exists $kept $name] ? [continue] : $name} }]
  verdict release_pins [expr {[dict size $kept] && ![llength $moved] && ![llength $missing] && ![llength $added]}] \
    "[expr {[dict size $kept] - [llength $moved] - [llength $missing]}] of [dict size $kept] pins of\
    [file tail $reference] at the same edge, layer and place, [llength $moved] moved, [llength $missing] missing,\
    [llength $added] new [join [lrange [concat $moved $missing $added] 0 2] {; }]"
}

# SRAM columns, orientation and spacing
set srams [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![$inst isBlock]} continue
  list $inst [[$inst getBBox] yMin]
}]]
set columns [dict create west {} east {}]
set stray {}
foreach item $srams {
  set inst [lindex $item 0]
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} {
    dict lappend columns west $inst
  } elseif {[$box xMax] == [$core xMax]} {
    dict lappend columns east $inst
  } else {
    lappend stray [$inst getName]
  }
}
verdict sram_columns [expr {[llength $srams] == 10 && ![llength $stray] && [llength [dict get $columns west]] == 5}] \
  "[llength $srams] SRAMs, west [llength [dict get $columns west]], east [llength [dict get $columns east]], off the core edges [llength $stray]"

set wrong_orient {}
set wrong_gap {}
set gaps [list $sram_channel $sram_back_gap $sram_channel $sram_back_gap]
dict for {side insts} $columns {
  if {[llength $insts] && [[[lindex $insts 0] getBBox] yMin] != [$core yMin]} {
    lappend wrong_gap "$side column off the south edge"
  }
  foreach inst $insts orient {MX R0 MX R0 MX} {
    if {$inst ne "" && [$inst getOrient] ne $orient} { lappend wrong_orient "[$inst getName] [$inst getOrient]" }
  }
  for {set index 0} {$index < [llength $insts] - 1} {incr index} {
    set gap [um [expr {[[[lindex $insts [expr {$index + 1}]] getBBox] yMin] - [[[lindex $insts $index] getBBox] yMax]}]]
    if {abs($gap - [lindex $gaps $index]) > 1.0} { lappend wrong_gap [format "%s gap %d %.1f um" $side $index $gap] }
  }
}
verdict sram_orientation [expr {![llength $wrong_orient]}] "[llength $wrong_orient] SRAMs off MX R0 MX R0 MX from the south [lrange $wrong_orient 0 2]"
verdict sram_spacing [expr {![llength $wrong_gap]}] "channels $sram_channel um, backs $sram_back_gap um [lrange $wrong_gap 0 3]"

# north band and centre against their guards, and the DFI row between the columns
if {[llength [dict get $columns west]] && [llength [dict get $columns east]]} {
  set column_top [tcl::mathfunc::max {*}[lmap inst [concat {*}[dict values $columns]] { [$inst getBBox] yMax }]]
  set centre_left [[[lindex [dict get $columns west] 0] getBBox] xMax]
  set centre_right [[[lindex [dict get $columns east] 0] getBBox] xMin]
  set band [um [expr {[$core yMax] - $column_top}]]
  set centre [um [expr {$centre_right - $centre_left}]]
  verdict guards [expr {$band >= $band_min && $centre >= $centre_min}] \
    [format "north band %.1f um against %.0f, centre %.1f um against %.0f" $band $band_min $centre $centre_min]
  set outside {}
  set dfi_left {}
  set dfi_right {}
  foreach bterm [$block getBTerms] {
    if {![string match dfi_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend dfi_left [$box xMin]
    lappend dfi_right [$box xMax]
    if {[$box xMin] < $centre_left || [$box xMax] > $centre_right} { lappend outside [$bterm getName] }
  }
  verdict dfi_row [expr {[llength $dfi_left] && ![llength $outside]}] [format \
    "%d DFI pins from %.1f to %.1f um, centre %.1f to %.1f um, %d outside %s" [llength $dfi_left] \
    [um [tcl::mathfunc::min {*}$dfi_left]] [um [tcl::mathfunc::max {*}$dfi_right]] [um $centre_left] \
    [um $centre_right] [llength $outside] [lrange $outside 0 3]]
} else {
  verdict guards 0 "no SRAM column on one of the core edges"
  verdict dfi_row 0 "no SRAM column on one of the core edges"
}

# hard blockages over the SRAMs' backs
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
}
set open_backs 0
dict for {side insts} $columns {
  foreach lower {1 3} {
    if {$lower + 1 >= [llength $insts]} continue
    set bottom [[[lindex $insts $lower] getBBox] yMax]
    set top [[[lindex $insts [expr {$lower + 1}]] getBBox] yMin]
    set left [[[lindex $insts $lower] getBBox] xMin]
    set right [[[lindex $insts $lower] getBBox] xMax]
    set covered 0
    foreach box $hard {
      if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} { set covered 1 }
    }
    if {!$covered} { incr open_backs }
  }
}
verdict sram_backs [expr {!$open_backs}] "$open_backs gaps between SRAM backs without a hard blockage"

# halos and blockages, once cells are placed
if {$stage eq "placed"} {
  lassign $sram_halo halo_x halo_y
  set keep_outs {}
  foreach item $srams {
    set box [[lindex $item 0] getBBox]
    lappend keep_outs [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
  foreach box $hard {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set box [$inst getBBox]
    foreach area $keep_outs {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  verdict sram_keep_outs [expr {![llength $intruders]}] "[llength $intruders] cells in SRAM halos or hard blockages [lrange $intruders 0 2]"
}

# scan chains, traced from scan_in through buffers to scan_out
if {$stage eq "placed"} {
  set family [dict create]
  foreach cell [all_registers -cells -clock pclk] { dict set family [string map {\\ ""} [get_full_name $cell]] pclk }
  foreach cell [all_registers -cells -clock {clk_ck clk_h clk_q}] {
    dict set family [string map {\\ ""} [get_full_name $cell]] clk_ck
  }

  set first_stages [dict create]
  foreach inst [$block getInsts] {
    set d [$inst findITerm D]
    if {[$inst findITerm SCD] eq "NULL" || [$d getNet] eq "NULL"} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {sync[^./]*[./]first} $name]} { dict set first_stages $name 1 }
    foreach driver [[$d getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [string map {\\ ""} [[$driver getInst] getName]]
      if {[dict exists $family $source] && [dict exists $family $name] &&
          [dict get $family $source] ne [dict get $family $name]} {
        dict set first_stages $name 1
      }
    }
  }

  # scan data pins and scan outputs reached from a net through buffers, inverters and delay cells, with the
  # number of inversions on the way
  proc scan_loads {net {inversions 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)_} $master -> kind]} {
        set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} { lappend found {*}[scan_loads $output [expr {$inversions + ($kind eq "inv")}]] }
      }
    }
    return $found
  }

  set chains {}
  set problems {}
  set seen [dict create]
  for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set end ""
    while {$net ne "NULL" && $end eq "" && [llength $flops] <= 100000} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set end "[llength $loads] scan loads after [llength $flops] flops"
        break
      }
      lassign [lindex $loads 0] kind item inversions
      if {$inversions % 2} { lappend problems "chain $index inverted before $item" }
      if {$kind eq "port"} {
        set end $item
      } else {
        lappend flops [string map {\\ ""} [$item getName]]
        set net [[$item findITerm Q] getNet]
      }
    }
    if {$end ne "scan_out\[$index\]"} { lappend problems "scan_in\[$index\] ends at '$end'" }
    set kinds [lsort -unique [lmap flop $flops { expr {[dict exists $family $flop] ? [dict get $family $flop] : "none"} }]]
    if {[llength $kinds] != 1 || $kinds eq "none"} { lappend problems "chain $index families $kinds" }
    if {[llength $flops] && [dict exists $first_stages [lindex $flops end]]} {
      lappend problems "chain $index ends on synchroniser stage [lindex $flops end]"
    }
    foreach flop $flops { dict incr seen $flop }
    lappend chains [llength $flops]
  }
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [string match spare_* [$inst getName]]} {
      incr spare_flops
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
      set name [string map {\\ ""} [$inst getName]]
      if {![dict exists $seen $name]} { lappend problems "$name on no chain" }
    }
  }
  dict for {flop count} $seen {
    if {$count > 1} { lappend problems "$flop on $count chains" }
  }
  set longest [tcl::mathfunc::max {*}$chains]
  verdict scan_chains [expr {![llength $problems] && $longest <= $scan_chain_length && [llength $chains] == $scan_chains}] \
    "[llength $chains] chains of $chains flops, $scan_flops scan flops and $spare_flops spare flops, longest $longest\
    against $scan_chain_length, [llength $problems] faults"
  foreach problem [lrange $problems 0 9] {
    puts "     $problem"
  }
}

puts "floorplan check ($stage): $failures failed"
if {$failures} { exit 1 }
