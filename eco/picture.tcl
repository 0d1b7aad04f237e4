# the floorplan picture of the ECO's layout, with the spare cells that the ECO joined, the registers whose reset value
# it flipped and the nets whose pins it changed marked just before the image is saved
rename save_image save_layout_image

proc save_image {args} {
  set used 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set joined 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_g*_low_* [$net getName]]} {
        set joined 1
      }
    }
    if {$joined} {
      add_label -position [centre [$inst getBBox]] -anchor center -color white -size 9 "\u25cf"
      incr used
    }
  }

  set flipped 0
  set handle [open $::env(ECO_FLIPS)]
  while {[gets $handle line] >= 0} {
    set name [string map {[ \\[ ] \\]} [lindex $line 0]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "no register [lindex $line 0] in $::env(DEF)"
    }
    add_label -position [centre [$inst getBBox]] -anchor center -color white -size 9 "\u25a0"
    incr flipped
  }
  close $handle

  set nets 0
  set handle [open $::env(ECO_NETS)]
  while {[gets $handle name] >= 0} {
    if {[$::block findNet $name] ne "NULL"} {
      gui::selection_add_net $name
      incr nets
    }
  }
  close $handle
  if {!$used || !$flipped || !$nets} {
    error "the ECO's marks are missing: $used spares, $flipped registers, $nets nets in $::env(DEF)"
  }

  set die [$::block getDieArea]
  add_label -position "[ord::dbu_to_microns [$die xMax]] -30" -anchor "right center" -color white \
    -size 11 "\u25cf $used spares, \u25a0 $flipped registers (ECO)"
  save_layout_image {*}$args
}

source flow/floorplan_picture.tcl
