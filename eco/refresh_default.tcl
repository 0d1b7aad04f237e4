# Release 3.1 on a released routed layout, in metal only: each register whose reset value flips takes the form that
# synthesis gives a register of the other reset value, a reset-to-0 flip-flop with an inversion before D and after
# Q. No cell is added, removed, moved or resized.
#
# Where synthesis already put an inverter on the path, the ECO takes the net on its other side instead of adding a
# second one: a D pin moves to the input of the inverter that drove it, and the loads of an inverter on Q move to
# Q. Every other inversion is a spare cell: the inverter, a NAND2 with joined inputs, or a NOR2 with joined inputs on
# a short leg only. A leg beyond the spare's reach is driven by a buffer of the same group, and a source that reaches
# no free inversion drives it through a buffer of a nearer group. Scan data stays on each
# flip-flop's own Q, so the chains keep their order, length and polarity.
#
# The registers keep their released names, whose suffix gives the released reset value. Sign-off pairs them with the
# patched synthesis's registers by function, and a rename would count as a cell removed and a cell added. The RTL's
# net name goes on the net that carries the register's true value, as synthesis puts it.

set ::clock_tree_built 1
source flow/setup.tcl

set reports $::env(REPORTS)
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leg estimates: wire capacitance per um on the signal layers, a pin, and the load at which each driver reaches
# about 0.9 ns of transition at the slow corner, read from the Liberty tables at an input slew of 0.33 ns for the
# inverter, NAND2, NOR2, buffers, a22oi and flip-flop, and set by likeness of drive for the others
set wire_ff_per_um 0.19
set pin_ff 4.0
set reach_ff {
  sg13g2_inv_1 120 sg13g2_nand2_1 85 sg13g2_nor2_1 55 sg13g2_buf_2 250 sg13g2_buf_4 500
  sg13g2_sdfrbpq_1 110 sg13g2_sdfrbpq_2 200 sg13g2_a22oi_1 60 sg13g2_o21ai_1 60 sg13g2_a21o_1 110
  sg13g2_a21oi_1 60 sg13g2_nand2b_1 85 sg13g2_nor2b_1 55 sg13g2_mux2_1 110
}
set default_reach_ff 50
# a NOR2 inverts only on a short leg, at half the load at which it reaches the 1.0 ns limit
set nor2_leg_ff 40.0

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc reach {master} {
  if {[dict exists $::reach_ff $master]} {
    return [dict get $::reach_ff $master]
  }
  return $::default_reach_ff
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# half perimeter in um and estimated capacitance in fF of a set of pin places
proc leg {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set length [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  list $length [expr {$length * $::wire_ff_per_um + ([llength $points] - 1) * $::pin_ff}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }
}

proc is_inverter {inst} {
  expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

set touched {}
proc touch {net} {
  $net setDoNotTouch 0
  lappend ::touched $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set new_nets 0
proc new_net {name} {
  if {$name eq ""} {
    set name eco_refresh_[incr ::new_nets]
  }
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc drop_if_empty {net} {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set ::touched [lsearch -all -inline -exact -not $::touched $net]
    odb::dbNet_destroy $net
  }
}

# spare cells: each group's inverting cells and buffers, free while every input is on one of its tie nets
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_(\w+?)_\d+_\d+$} [$inst getName] -> group kind]} continue
  if {$kind ni {inv nand2 nor2 buf}} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_g*_low_* [[$iterm getNet] getName]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $group $inst
  }
}

proc take_spare {inst} {
  set group [lindex [regexp -inline {^spare_(g\d+)_} [$inst getName]] 1]
  dict set ::spares $group [lsearch -all -inline -exact -not [dict get $::spares $group] $inst]
  $inst setDoNotTouch 0
  lappend ::used $inst
}

# the cheapest spare for an inversion between a source pin and a set of load pins, with a group buffer on a long
# output leg and, where the source cannot reach any free inversion, a buffer of a nearer group as a repeater on the
# input leg; gives {inverting_cell output_buffer repeater input_um output_um input_ff output_ff}
proc buffer_cells {cells} {
  lmap pair [lsort -integer -index 0 [lmap inst $cells {
    expr {[string match *_buf_* [$inst getName]] ? [list [reach [[$inst getMaster] getName]] $inst] : [continue]}
  }]] { lindex $pair 1 }
}

proc best_inversion {driver_place driver_reach others load_places exclude penalty} {
  set best {}
  set best_cost 0
  dict for {group cells} $::spares {
    set buffers [lsearch -all -inline -exact -not [buffer_cells $cells] $exclude]
    foreach inst $cells {
      if {[string match *_buf_* [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      set place [pin_centre [output_of $inst]]
      lassign [leg [concat [list $driver_place $place] $others]] in_um in_ff
      lassign [leg [concat [list $place] $load_places]] out_um out_ff
      if {$master eq "sg13g2_nand2_1" || $master eq "sg13g2_nor2_1"} {
        set in_ff [expr {$in_ff + $::pin_ff}]
      }
      if {$master eq "sg13g2_nor2_1" && $out_ff > $::nor2_leg_ff} continue
      if {$in_ff > $driver_reach} continue
      set buffer {}
      if {$out_ff > [reach $master]} {
        foreach candidate $buffers {
          if {$out_ff <= [reach [[$candidate getMaster] getName]]} {
            set buffer $candidate
            break
          }
        }
        if {$buffer eq ""} continue
      }
      # the inverter first, then a NAND2, then a NOR2, then a cell that needs a buffer
      set cost [expr {$penalty + $in_um + $out_um + ($master eq "sg13g2_inv_1" ? 0 : 5) +
        ($master eq "sg13g2_nor2_1" ? 5 : 0) + ($buffer eq "" ? 0 : 20)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $inst $buffer $in_um $out_um $in_ff $out_ff $cost]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc choose_spare {source loads} {
  set source_place [pin_centre $source]
  set source_reach [reach [[[$source getInst] getMaster] getName]]
  set load_places [lmap iterm $loads { pin_centre $iterm }]
  set best [best_inversion $source_place $source_reach $::source_others $load_places {} 0]
  if {$best ne ""} {
    lassign $best inst buffer in_um out_um in_ff out_ff
    return [list $inst $buffer {} $in_um $out_um $in_ff $out_ff]
  }

  set choice {}
  set choice_cost 0
  dict for {group cells} $::spares {
    foreach repeater [buffer_cells $cells] {
      set place [pin_centre [output_of $repeater]]
      lassign [leg [concat [list $source_place $place] $::source_others]] first_um first_ff
      if {$first_ff > $source_reach} continue
      set best [best_inversion $place [reach [[$repeater getMaster] getName]] {} $load_places $repeater \
        [expr {$first_um + 40}]]
      if {$best eq ""} continue
      lassign $best inst buffer in_um out_um in_ff out_ff cost
      if {$choice eq "" || $cost < $choice_cost} {
        set choice [list $inst $buffer $repeater [expr {$first_um + $in_um}] $out_um [expr {$first_ff + $in_ff}] $out_ff]
        set choice_cost $cost
      }
    }
  }
  if {$choice eq ""} {
    error "no spare within reach of [[$source getInst] getName]/[[$source getMTerm] getName] and [llength $loads] loads"
  }
  return $choice
}

# joins a spare inversion, with its repeater and buffer, between two nets
proc invert {cell buffer repeater from to} {
  if {$repeater ne ""} {
    take_spare $repeater
    set repeated [new_net ""]
    move_pin [$repeater findITerm A] $from
    move_pin [output_of $repeater] $repeated
    set from $repeated
  }
  take_spare $cell
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      move_pin $iterm $from
    }
  }
  if {$buffer eq ""} {
    move_pin [output_of $cell] $to
    return
  }
  take_spare $buffer
  set middle [new_net ""]
  move_pin [output_of $cell] $middle
  move_pin [$buffer findITerm A] $middle
  move_pin [output_of $buffer] $to
}

set flips {}
set handle [open $::env(ECO_FLIPS)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend flips $line
  }
}
close $handle

# the clk_ck copy takes the nearest spares first, since its paths have a quarter of the APB register file's period
set flips [concat [lmap flip $flips { expr {[string match u_config.* [lindex $flip 0]] ? $flip : [continue]} }] \
  [lmap flip $flips { expr {[string match u_config.* [lindex $flip 0]] ? [continue] : $flip} }]]

global_route -start_incremental

set used {}
set plan {}
set needs {}
foreach flip $flips {
  lassign $flip old_name new_name
  set flop [$block findInst [odb_name $old_name]]
  if {$flop eq "NULL"} {
    error "no register $old_name in the released layout"
  }
  regexp {^(.*)\$_} $new_name -> stem
  set now_true [regexp {_[PN]{2}0} $new_name]
  set flop_name [$flop getName]

  # Q: a raw net for the flip-flop and the scan chain
  set q_pin [$flop findITerm Q]
  set q_old [$q_pin getNet]
  set raw [new_net [expr {$now_true ? [odb_name $stem] : ""}]]
  move_pin $q_pin $raw
  set wanting {}
  foreach iterm [loads_of $q_old] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      move_pin $iterm $raw
    } elseif {[is_inverter $inst] && [llength [loads_of [[output_of $inst] getNet]]]} {
      # the inverter's loads want the new polarity, which the raw net now carries
      set inverted [[output_of $inst] getNet]
      foreach load [loads_of $inverted] {
        move_pin $load $raw
      }
      move_pin $iterm $raw
      touch $inverted
      [output_of $inst] disconnect
      drop_if_empty $inverted
      lappend plan [list $flop_name Q bypass [$inst getName] {} {} 0 0 0 0]
    } else {
      lappend wanting $iterm
    }
  }
  if {[llength $wanting]} {
    lappend needs [list Q $q_pin $raw $q_old $wanting]
  } else {
    drop_if_empty $q_old
  }

  # D: the input of an inverter that drives D alone, else a spare inversion
  set d_pin [$flop findITerm D]
  set d_old [$d_pin getNet]
  set driver [driver_of $d_old]
  if {$driver eq "NULL"} {
    error "$flop_name: D is undriven"
  }
  set driver_inst [$driver getInst]
  if {[is_inverter $driver_inst] && [llength [loads_of $d_old]] == 1} {
    set input [[$driver_inst findITerm A] getNet]
    move_pin $d_pin $input
    touch $d_old
    $driver disconnect
    drop_if_empty $d_old
    lappend plan [list $flop_name D bypass [$driver_inst getName] {} {} 0 0 0 0]
  } else {
    lappend needs [list D $driver $d_old $d_pin {}]
  }
}

# Spare inversions: the D sides first, whose weak drivers reach only the nearer groups, then the Q sides, which the
# flip-flops drive; within each, the clk_ck copy ahead of the APB register file
set order {}
foreach pin {D Q} {
  foreach need $needs {
    if {[lindex $need 0] eq $pin} {
      lappend order $need
    }
  }
}
foreach need $order {
  lassign $need pin source from to loads
  if {$pin eq "Q"} {
    set flop_name [[$source getInst] getName]
    set ::source_others [lmap iterm [loads_of $from] { pin_centre $iterm }]
    lassign [choose_spare $source $loads] cell buffer repeater in_um out_um in_ff out_ff
    invert $cell $buffer $repeater $from $to
  } else {
    set ::source_others [lmap iterm [loads_of $from] { expr {$iterm eq $to ? [continue] : [pin_centre $iterm]} }]
    set fresh [new_net ""]
    lassign [choose_spare $source [list $to]] cell buffer repeater in_um out_um in_ff out_ff
    invert $cell $buffer $repeater $from $fresh
    move_pin $to $fresh
    set flop_name [[$to getInst] getName]
  }
  lappend plan [list $flop_name $pin spare [$cell getName] $repeater $buffer $in_um $out_um $in_ff $out_ff]
}

# loads on every net that gained one
set touched [lsort -unique $touched]
foreach net $touched {
  set count [llength [loads_of $net]]
  if {$count > $max_fanout} {
    error "[$net getName] now has $count loads, over the limit of $max_fanout"
  }
  if {![llength [$net getITerms]]} {
    error "[$net getName] was left without pins"
  }
}
set used [lsort -unique $used]
puts "registers flipped: [llength $flips]"
puts "spare cells used: [llength $used]"
puts "inverters bypassed: [llength [lsearch -all -index 2 $plan bypass]]"
puts "nets changed: [llength $touched]"

set out [open $reports/eco_refresh_plan.rpt w]
puts $out [format "%-36s %-4s %-7s %-22s %-22s %-22s %7s %7s %7s %7s" register pin action cell repeater buffer \
  in_um out_um in_ff out_ff]
foreach row $plan {
  lassign $row register pin action cell repeater buffer in_um out_um in_ff out_ff
  puts $out [format "%-36s %-4s %-7s %-22s %-22s %-22s %7.1f %7.1f %7.1f %7.1f" $register $pin $action $cell \
    [expr {$repeater eq "" ? "-" : [$repeater getName]}] [expr {$buffer eq "" ? "-" : [$buffer getName]}] \
    $in_um $out_um $in_ff $out_ff]
}
close $out

# the changed nets lose their wires and are routed again, from incremental global routes
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -output_drc $reports/eco_refresh_drc.rpt
check_antennas -report_file $reports/eco_refresh_antenna.rpt

set out [open $reports/eco_refresh_spares.rpt w]
foreach inst $used {
  lassign [$inst getLocation] x y
  puts $out [format "%-26s %-18s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $out
set out [open $reports/eco_refresh_nets.rpt w]
puts $out [join [lsort [lmap net $touched { $net getName }]] \n]
close $out

write_db $::env(OUTPUT_DB)
