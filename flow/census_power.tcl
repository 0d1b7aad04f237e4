source flow/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set prefix $::env(OUTPUT_PREFIX)

read_liberty $cell_views/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# the layout's database, or its DEF where the timer cannot read the database
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_def $::env(DEF)
}
read_spef $::env(SPEF)

# No constraints are read, so every pin takes its rate and duty from the activity file, as in sign-off's figure. With
# the func constraints read the timer takes the rates of the clock networks from the clocks instead, and the layout
# tool gave 27.0 mW for release 2.0's layout, where it gives 24.3 mW without them.
set annotated 0
set in [open $::env(ACTIVITY)]
gets $in header
while {[gets $in line] >= 0} {
  lassign [split $line \t] name density duty
  set activity($name) [list $density $duty]
}
close $in
foreach pin [get_pins -hierarchical *] {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($key)]} {
    lassign $activity($key) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set key [get_full_name $port]
  if {[info exists activity($key)]} {
    lassign $activity($key) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
set missing [expr {[array size activity] - $annotated}]
if {$missing} {
  error "$missing of [array size activity] pins and ports of the activity file are not in the layout"
}
puts "annotated pins and ports: $annotated"
report_activity_annotation

report_power -digits 4
report_power -digits 6 -format json > $prefix.groups.json

# flip-flops with every pin at its rate, then with all but the clock pin still, each at its duty, so that what is
# left of the internal power is the clock pin's own
set flops [get_cells -filter "ref_name =~ sg13g2_*df*" *]
report_power -digits 6 -instances $flops -format json > $prefix.flops.json
foreach flop $flops {
  foreach pin [get_pins -of_objects $flop] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "CLK"} continue
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists activity($key)]} continue
    set_power_activity -pins $pin -density 0 -duty [lindex $activity($key) 1]
  }
}
report_power -digits 6 -instances $flops -format json > $prefix.clock_pins.json
puts "flip-flops: [llength $flops]"
