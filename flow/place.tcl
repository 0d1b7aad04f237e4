source flow/setup.tcl

set reports $::env(REPORTS)
set stage $::env(STAGE)
set_thread_count $::env(THREADS)

if {$stage eq "global_place"} {
  global_placement -density $place_density -pad_left $place_pad_global -pad_right $place_pad_global
  estimate_parasitics -placement
  report_design_area > $reports/global_place_area.rpt
  write_db $::env(OUTPUT_DB)
  exit
}

# reset trees
# a reset net of more than 64 reset pins is split into clusters of at most eight loads, level by level, before
# repair, because repair buffered the clk_ck reset as a chain of 16 slew buffers (4.3 ns) across the die
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

proc buffer_reset_tree {net limit {name reset}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  while {[llength [$net getITerms]] > $limit + 1} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      lassign [$term getAvgXY] found x y
      lappend loads [list "[[$term getInst] getName]/[[$term getMTerm] getName]" $x $y]
    }
    foreach group [split_loads $loads $limit] {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell $::reset_buffer -load_pins [get_pins [lmap load $group { lindex $load 0 }]] \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] -buffer_name ${name}_tree \
        -net_name ${name}_net
      incr added
    }
  }
  return $added
}

if {$stage eq "detail_place"} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
    set resets 0
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] in {RESET_B SET_B}} {
        incr resets
      }
    }
    if {$resets > $max_fanout * $max_fanout} {
      set name [$net getName]
      set added [buffer_reset_tree $net $max_fanout]
      puts "reset net $name: $resets reset pins, $added tree buffers"
    }
  }

  # scan_mode tree
  # scan_mode is constant in every mode, so repair sees no slew on its net. Its loads (every clock gate's test
  # enable, the reset holds and the root muxes) get a tree by place like the resets.
  set scan_mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
  puts "scan_mode net: [buffer_reset_tree $scan_mode_net $max_fanout scan_mode] tree buffers"

  # long logic nets
  # A gate whose loads spread over more than long_net_span gets a strong buffer beside it. Repair only looks at the
  # library's slew limit, and left one fill_entry decode (a nand3_1) driving the entry gates of all four read
  # buffers across the north band at a 2.2 ns slew.
  set strong 0
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match *tie* [$master getName]] ||
        [string match *gcp* [$master getName]] || [string match *clk* [$master getName]]} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    foreach term [$net getBTerms] {
      lassign [$term getFirstPinLocation] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
      [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= $long_net_span} continue
    lassign [$driver getAvgXY] found x y
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $long_net_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name long_net -net_name long_net
    incr strong
  }
  puts "long logic nets: $strong strong buffers"

  source flow/spares.tcl
  detailed_placement -max_displacement $max_displacement
}

# electrical repair, legalisation
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization \
  {*}$repair_design_options

# SRAM tie cells
# Repair gives every tied SRAM pin a tie cell of its own, about 260 a memory. Tied pins of one memory that lie within
# sram_tie_span of each other share one tie cell, and the shared nets are kept out of later repair, which would
# split them again.
if {$stage eq "detail_place"} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  set shared_nets {}
  set removed 0
  foreach sram $srams {
    set tied {}
    foreach term [$sram getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || ![$term isInputSignal] || [llength [$net getITerms]] != 2} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      lassign [$term getAvgXY] found x y
      lappend tied [list [[[$driver getInst] getMaster] getName] [expr {$x + $y}] $term [$driver getInst] $net]
    }
    set groups {}
    foreach pin [lsort -index 0 [lsort -integer -index 1 $tied]] {
      lassign [lindex $groups end 0] master position
      if {[llength $groups] && [lindex $pin 0] eq $master && [lindex $pin 1] - $position <= $sram_tie_span * $dbu &&
          [llength [lindex $groups end]] < $sram_tie_loads} {
        lset groups end [concat [lindex $groups end] [list $pin]]
      } else {
        lappend groups [list $pin]
      }
    }
    foreach group $groups {
      set net [lindex $group 0 4]
      foreach pin [lrange $group 1 end] {
        lassign $pin master position term tie old_net
        $term disconnect
        $term connect $net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr removed
      }
      if {[llength $group] > 1} {
        lappend shared_nets [$net getName]
      }
    }
  }
  if {[llength $shared_nets]} {
    set_dont_touch [get_nets $shared_nets]
  }
  puts "SRAM tie cells: $removed removed, [llength $shared_nets] shared"
}
detailed_placement -max_displacement $max_displacement
optimize_mirroring

# first setup repair, hold repair waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement -max_displacement $max_displacement
global_connect
check_placement -verbose -report_file_name $reports/detail_place_placement.rpt

# placed timing, ideal clocks
estimate_parasitics -placement
source flow/report_timing.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(BUILD)/placed.def
