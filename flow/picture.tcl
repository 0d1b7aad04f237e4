source flow/picture_setup.tcl

set width 1200
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -width $width $::env(IMAGE)
