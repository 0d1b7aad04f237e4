source flow/picture_setup.tcl

proc middle {values} {
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
}

# units from register names
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {^([^.\\]+)[.\\]} [$inst getName] -> unit]} {
    set unit_of([$inst getId]) $unit
  }
}

# the logic and buffers lost their unit names in synthesis, so each cell joins the unit that most of its
# neighbours belong to, round by round, and nets of over 40 pins (clocks, resets, enables) give no vote because
# they reach every unit
for {set round 0} {$round < 20} {incr round} {
  set found {}
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[info exists unit_of($id)] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_id [[$other getInst] getId]
        if {[info exists unit_of($other_id)]} {
          dict incr votes $unit_of($other_id)
        }
      }
    }
    if {[dict size $votes] > 0} {
      lappend found $id [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {[llength $found] == 0} {
    break
  }
  array set unit_of $found
}

# colours by unit
set legend {
  0 #40ff40 {port 0, read buffer 0} {u_port0 u_read_buffer0}
  1 #ffff40 {port 1, read buffer 1} {u_port1 u_read_buffer1}
  2 #40ffff {port 2, read buffer 2} {u_port2 u_read_buffer2}
  3 #ff40ff {port 3, read buffer 3} {u_port3 u_read_buffer3}
  6 #c060c0 {bank heads, enqueue} {u_bank_heads u_enqueue}
  7 #8080ff {read path, write path} {u_read_path u_write_path}
  4 #ff4040 {SRAM tie cells} {u_*_sram_*}
  5 #40b040 {scheduler, bank machines, initialisation} {u_scheduler g_bank u_init}
}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![info exists unit_of($id)]} {
    continue
  }
  foreach {group color text units} $legend {
    foreach pattern $units {
      if {[string match $pattern $unit_of($id)]} {
        gui::highlight_inst [$inst getName] $group
      }
    }
  }
}

# cells, macros and pins only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal3" visible true
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

label_srams white 12

# spare groups, too small to see cell by cell, get a marker at their centre
set spare_color #ff9900
set spare_x {}
set spare_y {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
    lassign [centre [$inst getBBox]] x y
    dict lappend spare_x $group $x
    dict lappend spare_y $group $y
  }
}
dict for {group xs} $spare_x {
  add_label -position "[middle $xs] [middle [dict get $spare_y $group]]" -anchor center -color $spare_color -size 10 \
    "\u25a0"
}

# pin groups
foreach bterm [$block getBTerms] {
  lassign [centre [$bterm getBBox]] x y
  set group [regsub {_.*} [$bterm getName] {}]
  lappend pin_x($group) $x
  lappend pin_y($group) $y
}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set top [expr {$die_height + 60}]
set right [expr {$die_width + 15}]
foreach group {core0 core1 core2 core3} {
  add_label -position "[middle $pin_x($group)] $top" -anchor center -color white -size 11 "${group}_*"
}
set left [expr {[tcl::mathfunc::min {*}$pin_x(dfi)] - 15}]
add_label -position "$left -30" -anchor "right center" -color white -size 11 "dfi_*"
add_label -position "-15 [middle $pin_y(apb)]" -anchor "right center" -color white -size 11 "apb_*"
add_label -position "$right [middle $pin_y(scan)]" -anchor "left center" -color white -size 11 "scan_*"

# clock trunk, from the clk_ck pin through its buffers to the root mux
set clock_pin [$block findBTerm clk_ck]
add_label -position "[lindex [centre [$clock_pin getBBox]] 0] -30" -anchor "top center" -color white -size 11 \
  "\u25b2 clk_ck"
set net [$clock_pin getNet]
for {set hop 0} {$hop < 10} {incr hop} {
  gui::selection_add_net [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set inst [$iterm getInst]
    }
  }
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    break
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set net [$iterm getNet]
    }
  }
}
lassign [centre [$inst getBBox]] x y
add_label -position "$x $y" -anchor center -color white -size 16 "\u25c6"
add_label -position "[expr {$x + 30}] $y" -anchor "left center" -color white -size 11 "clock root"

# legend
set frame_width [expr {$die_width + 400}]
set row 0
set entries [concat $legend {- #a0a0a0 {APB, configuration, clock tree} {}}]
if {[dict size $spare_x]} {
  lappend entries - $spare_color "spare cells, [dict size $spare_x] groups" {}
}
foreach {group color text units} $entries {
  set x [expr {-200 + $frame_width * [lindex {0.015 0.26 0.66} [expr {$row % 3}]]}]
  set y [expr {-$frame_width * (0.043 + 0.0175 * ($row / 3))}]
  add_label -position "$x $y" -anchor "left center" -color $color -size 11 "\u25a0 $text"
  incr row
}

set bottom [expr {-$frame_width * (0.065 + 0.0175 * (($row - 1) / 3))}]
save_image -area "-200 $bottom [expr {$die_width + 200}] [expr {$die_height + 110}]" \
  -width $::env(WIDTH) $::env(IMAGE)
