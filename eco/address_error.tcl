# Release 1.2 on release 1.1's routed layout, in metal only: the sticky ADDRESS_ERROR bit of each core port, its
# two-stage synchroniser into pclk and its STATUS read data, built from release 1.1's spare cells. No cell is added,
# removed, moved or resized. The new nets follow the patched RTL's synthesis, mapped onto the spare cell types:
#
#   core N, at the spare group nearest its address pins (g34, g36, g38, g40)
#     addr[27], addr[26]       port buffers, buf_4 and buf_2
#     mismatch                 addr[27:26] != N: N=0 mux2(A0 addr[26], A1 addr[27], S addr[27]); N=1 mux2(A0 1,
#                              A1 addr[27], S addr[26]); N=2 mux2(A0 1, A1 addr[26], S addr[27]); N=3 nand2. The
#                              constant 1 is the group's second nand2, whose inputs stay tied low.
#     push                     valid & ready of the port, which release 1.1 already computes (eco/net_search.py)
#     address_error next       a21o: push & mismatch | address_error, into the spare flop on clk_q and rst_q_n
#                              (core 3 at g32, nearer its clock and reset)
#   u_apb, at the groups around the read-data registers
#     synchroniser             two spare flops per core on pclk and rst_p_n; stages beyond the pclk leaves share a
#                              spare buf_4 as their own clock leaf driver and a spare buf_2 as their reset driver
#     status read              a21o with B1 left tied low: apb_psel & (paddr == 0x008), the decode being release
#                              1.1's own (eco/net_search.py)
#     read data 16 + N         the D net of apb_prdata[16 + N] is cut and an a21o adds the new term:
#                              D' = D | status read & synchronised address_error[N]
#
# Long wires get spare buffers so that they keep the 1.1 ns transition limit, and hold is repaired with spare
# buffers only.

set ::clock_tree_built 1
source flow/setup.tcl
source $::env(ECO_NETS)

set reports $::env(REPORTS)
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare cells and the nets they join
proc spare {group kind} {
  set inst [$::block findInst [format "spare_g%02d_%s" $group $kind]]
  if {$inst eq "NULL"} {
    error "no spare cell $kind in group $group"
  }
  return $inst
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in release 1.1"
  }
  return $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

# a spare pin leaves its tie net for the given net; the tie net and the net are rerouted
set touched {}
set used {}
proc join_pin {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
  if {[string match spare_* [$inst getName]]} {
    lappend ::used [$inst getName]
  }
}

proc output_net {inst name} {
  $inst setDoNotTouch 0
  set net [new_net $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend ::used [$inst getName]
  return $net
}

proc loads {net} {
  llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# nets of a buffer tree, from the net that a register pin of the tree reaches up through buffers and inverters
proc tree_nets {inst pin} {
  set net [[[$::block findInst $inst] findITerm $pin] getNet]
  while {[set driver [driver_of $net]] ne "NULL" && [regexp {buf|inv} [[$driver getMaster] getName]]} {
    set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {buf|inv} [[$load getMaster] getName]] &&
          ![string match spare_* [$load getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $nets
}

# the tree net with room for more loads that passes nearest the cell, judged by its pins; leaf nets only, when asked
proc nearest_tree_net {nets inst extra {leaf_only 0}} {
  lassign [centre $inst] x y
  set best NULL
  set best_distance 0
  foreach net $nets {
    if {[loads $net] + $extra > $::max_fanout} continue
    if {$leaf_only && ![string match clknet_leaf_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "no tree net with room near [$inst getName]"
  }
  puts [format "%-28s joins %-32s %4d loads, nearest pin %.0f um away" [$inst getName] [$best getName] [loads $best] \
    [expr {double($best_distance) / $::dbu}]]
  return $best
}

# the router starts from release 1.1's routes and guides
global_route -start_incremental

set clk_q_nets [tree_nets u_port0.core_req_ready\$_DFF_P_ CLK]
set pclk_nets [tree_nets u_apb.apb_prdata\\\[16\\\]\$_DFFE_PP0P_ CLK]
set rst_p_nets [tree_nets u_apb.apb_prdata\\\[16\\\]\$_DFFE_PP0P_ RESET_B]
set rst_q_nets [tree_nets u_port0.queue_count\\\[0\\\]\$_DFF_PP0_ RESET_B]

# core ports
set address_group {0 34 1 36 2 38 3 40}
set register_group {0 34 1 36 2 38 3 32}
foreach core {0 1 2 3} {
  set group [dict get $address_group $core]
  set high [output_net [spare $group buf_4_0] core${core}_address_high]
  set low [output_net [spare $group buf_2_0] core${core}_address_low]
  join_pin [spare $group buf_4_0] A [net_named core${core}_req_addr\[27\]]
  join_pin [spare $group buf_2_0] A [net_named core${core}_req_addr\[26\]]

  if {$core == 3} {
    set mismatch_cell [spare $group nand2_1_0]
    join_pin $mismatch_cell A $high
    join_pin $mismatch_cell B $low
  } else {
    set mismatch_cell [spare $group mux2_1_0]
    switch $core {
      0 { set inputs [list A0 $low A1 $high S $high] }
      1 { set inputs [list A0 [output_net [spare $group nand2_1_1] core1_address_one] A1 $high S $low] }
      2 { set inputs [list A0 [output_net [spare $group nand2_1_1] core2_address_one] A1 $low S $high] }
    }
    foreach {pin net} $inputs {
      join_pin $mismatch_cell $pin $net
    }
  }
  set mismatch [output_net $mismatch_cell core${core}_address_mismatch]

  set group [dict get $register_group $core]
  set flop [spare $group sdfrbpq_1_0]
  set next_cell [spare $group a21o_1_0]
  set flag [output_net $flop u_port${core}.address_error]
  set next [output_net $next_cell u_port${core}.address_error_next]
  join_pin $next_cell A1 [net_named [lindex $push($core) 0]]
  join_pin $next_cell A2 $mismatch
  join_pin $next_cell B1 $flag
  join_pin $flop D $next
  join_pin $flop CLK [nearest_tree_net $clk_q_nets $flop 1 1]
  set flag_net($core) $flag
}

# clk_q resets: cores 0 and 1 lie far west of the rst_q_n tree and share a spare buf_4 as their reset driver
set reset_buffer [spare 35 buf_4_0]
join_pin $reset_buffer A [nearest_tree_net $rst_q_nets $reset_buffer 1]
set west_reset [output_net $reset_buffer u_port.address_error_reset]
foreach core {0 1} {
  join_pin [spare [dict get $register_group $core] sdfrbpq_1_0] RESET_B $west_reset
}
foreach core {2 3} {
  set flop [spare [dict get $register_group $core] sdfrbpq_1_0]
  join_pin $flop RESET_B [nearest_tree_net $rst_q_nets $flop 1]
}

# synchroniser stages, first and second per core
set stage_groups {0 {26 1} 1 {35 27} 2 {11 7} 3 {28 4}}

# pclk and rst_p_n: the stages beside the APB registers join their leaves, the others a spare buffer each
set clock_buffer [spare 27 buf_4_0]
set reset_buffer [spare 27 buf_2_0]
join_pin $clock_buffer A [nearest_tree_net $pclk_nets $clock_buffer 1 1]
join_pin $reset_buffer A [nearest_tree_net $rst_p_nets $reset_buffer 1]
set far_clock [output_net $clock_buffer u_apb.address_error_clock]
$far_clock setSigType CLOCK
set far_reset [output_net $reset_buffer u_apb.address_error_reset]
foreach core {0 1 2 3} {
  foreach group [dict get $stage_groups $core] {
    set flop [spare $group sdfrbpq_1_0]
    if {$group in {26 1}} {
      join_pin $flop CLK [nearest_tree_net $pclk_nets $flop 1 1]
      join_pin $flop RESET_B [nearest_tree_net $rst_p_nets $flop 1]
    } else {
      join_pin $flop CLK $far_clock
      join_pin $flop RESET_B $far_reset
    }
  }
}

# the flags to the first stages, through spare buffers where the wire is long. The first stages of cores 1 and 2 are
# clocked late, behind the far clock buffer, so in shift and capture, where one clock reaches both ends, their paths
# need the delay of a second buffer for hold at the fast corner. Core 1 missed by 23 ps with its wire alone and core 2
# met by only 39 ps with one buffer; with two each, neither is among the five worst hold paths, which start at 52 ps.
set repeaters {1 {{11 buf_2_0} {35 buf_2_0}} 2 {{37 buf_4_0} {37 buf_2_0}} 3 {{31 buf_4_0} {29 buf_4_0}}}
foreach core {0 1 2 3} {
  lassign [dict get $stage_groups $core] first second
  set net $flag_net($core)
  set index 0
  foreach repeater [expr {[dict exists $repeaters $core] ? [dict get $repeaters $core] : {}}] {
    set buffer [spare {*}$repeater]
    join_pin $buffer A $net
    set net [output_net $buffer u_port${core}.address_error_repeated_[incr index]]
  }
  set first_flop [spare $first sdfrbpq_1_0]
  set second_flop [spare $second sdfrbpq_1_0]
  join_pin $first_flop D $net
  set first_net [output_net $first_flop u_apb.address_error_first_$core]
  join_pin $second_flop D $first_net
  set synchronised($core) [output_net $second_flop u_apb.address_error_sync_$core]
}

# status read select, once
set select_cell [spare 26 a21o_1_0]
set psel NULL
foreach iterm [[net_named apb_psel] getITerms] {
  set psel [[[$iterm getInst] findITerm X] getNet]
}
set select [output_net $select_cell u_apb.status_read]
join_pin $select_cell A1 $psel
join_pin $select_cell A2 [net_named [lindex $status_decode 0]]

# read data: the new term added to release 1.1's next state of apb_prdata[16 + N]
foreach core {0 1 2 3} {
  set bit [expr {16 + $core}]
  set register [$block findInst "u_apb.apb_prdata\\\[$bit\\\]\$_DFFE_PP0P_"]
  set term_cell [spare [lindex [dict get $stage_groups $core] 1] a21o_1_0]
  set data [[$register findITerm D] getNet]
  set next [output_net $term_cell u_apb.read_data_next_$bit]
  join_pin $term_cell A1 $select
  join_pin $term_cell A2 $synchronised($core)
  join_pin $term_cell B1 $data
  join_pin $register D $next
}

# loads on every net that gained one
set touched [lsort -unique $touched]
foreach net $touched {
  if {[loads $net] > $max_fanout} {
    error "[$net getName] now has [loads $net] loads, over the limit of $max_fanout"
  }
}
set used [lsort -unique $used]
puts "spare cells used: [llength $used]"
puts "nets changed: [llength $touched]"

# the changed nets lose their wires and are routed again, from incremental global routes
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -output_drc $reports/eco_address_error_drc.rpt
check_antennas -report_file $reports/eco_address_error_antenna.rpt

set out [open $reports/eco_spares_used.rpt w]
foreach name $used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $out [format "%-26s %-18s %9.3f %9.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
close $out
set out [open $reports/eco_nets_changed.rpt w]
puts $out [join [lmap net $touched { $net getName }] \n]
close $out

write_db $::env(OUTPUT_DB)
