source flow/picture_setup.tcl

# tree of clk_ck through buffers, inverters, clock gates and muxes down to the register and SRAM clock pins
# the divided clocks start at the gates of u_clocks, so each net takes the branch of the last such gate above it
set clock_pin [$block findBTerm clk_ck]
set net [$clock_pin getNet]
set branch_of([$net getName]) trunk
set queue [list $net]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set kind_of([$net getName]) leaf
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^sg13g2_(buf|inv|slgcp|mux2)_} [[$inst getMaster] getName]]} {
      continue
    }
    set kind_of([$net getName]) upper
    set branch $branch_of([$net getName])
    if {[regexp {^u_clocks\.u_gate_(\w+)\.} [$inst getName] -> branch]} {
      set gate($branch) $inst
    }
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && ![info exists branch_of([$next getName])]} {
        set branch_of([$next getName]) $branch
        lappend queue $next
      }
    }
  }
}
if {[lsort [array names gate]] ne {ck h q}} {
  error "clk_ck reaches the gates [array names gate] of u_clocks, not ck, h and q"
}

# the nets into the clock pins are drawn dark, so that the branches above them stand out
set groups {trunk,upper 1 trunk,leaf 6 ck,upper 0 ck,leaf 6 h,upper 2 h,leaf 6 q,upper 4 q,leaf 6}
foreach {name branch} [array get branch_of] {
  gui::highlight_net $name [dict get $groups $branch,$kind_of($name)]
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false

label_srams #a0a0a0 11

# root pin and gates
add_label -position "[lindex [centre [$clock_pin getBBox]] 0] -30" -anchor "top center" -color white -size 11 \
  "\u25b2 clk_ck"
foreach branch {ck h q} {
  lassign [centre [$gate($branch) getBBox]] x y
  add_label -position "$x $y" -anchor center -color white -size 16 "\u25c6"
  add_label -position "[expr {$x + 30}] $y" -anchor "left center" -color white -size 11 "u_gate_$branch"
}

# legend
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set frame_width [expr {$die_width + 400}]
set row 0
foreach {color text} {
  #ffff40 {trunk, clk_ck pin to the gates}
  #40ff40 {clk_ck tree}
  #40ffff {clk_h tree}
  #ff4040 {clk_q tree}
  #c060c0 {nets into the clock pins}
} {
  set x [expr {-200 + $frame_width * [lindex {0.015 0.5} [expr {$row % 2}]]}]
  set y [expr {-$frame_width * (0.043 + 0.0175 * ($row / 2))}]
  add_label -position "$x $y" -anchor "left center" -color $color -size 11 "\u25a0 $text"
  incr row
}

save_image -area "-200 [expr {-0.1 * $frame_width}] [expr {$die_width + 200}] [expr {$die_height + 110}]" \
  -width $::env(WIDTH) $::env(IMAGE)
