# release 1.1's floorplan picture of the ECO's layout, with the spare cells that the ECO used and their nets marked
# just before the image is saved
rename save_image save_layout_image

proc save_image {args} {
  set used 0
  set color white
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set joined 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_g*_low_* [$net getName]]} continue
      set joined 1
      if {[$iterm isOutputSignal]} {
        gui::selection_add_net [$net getName]
      }
    }
    if {$joined} {
      add_label -position [centre [$inst getBBox]] -anchor center -color $color -size 9 "\u25cf"
      incr used
    }
  }
  if {!$used} {
    error "no spare cell is in use in $::env(DEF)"
  }
  # beside the spare groups' entry, the last row of the legend
  set frame_width [expr {[ord::dbu_to_microns [[$::block getDieArea] xMax]] + 400}]
  add_label -position "[expr {-200 + $frame_width * 0.26}] [expr {-$frame_width * (0.043 + 0.0175 * 3)}]" \
    -anchor "left center" -color $color -size 11 "\u25cf $used spare cells used by release 1.2, nets highlighted"
  save_layout_image {*}$args
}

source flow/floorplan_picture.tcl
