# worst setup and hold into and out of the registers whose reset value the ECO flipped, and the worst transition
# on the nets that it changed, in one mode at one corner on sign-off's parasitics
source flow/setup.tcl

read_spef $::env(SPEF)
set ::clock_tree_built 1
constrain_on_parasitics

set registers {}
set handle [open $::env(ECO_FLIPS)]
while {[gets $handle line] >= 0} {
  lappend registers [get_cells [lindex $line 0]]
}
close $handle
if {[llength $registers] != 22} {
  error "expected 22 registers in $::env(ECO_FLIPS), found [llength $registers]"
}
set d_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]

set nets {}
set handle [open $::env(ECO_NETS)]
while {[gets $handle name] >= 0} {
  lappend nets {*}[get_nets -quiet $name]
}
close $handle

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return [list - - -]
  }
  set path [lindex $paths 0]
  list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set out [open $::env(OUTPUT) w]
puts $out [join {item slack_ns startpoint endpoint} \t]
foreach {item kind where} [list setup_into_d max [list -to $d_pins] hold_into_d min [list -to $d_pins] \
    setup_from_q max [list -from $registers] hold_from_q min [list -from $registers]] {
  puts $out [join [concat $item [worst $kind {*}$where]] \t]
}

set worst_slew 0.0
set worst_pin -
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $out [join [list transition_on_eco_nets [format %.3f $worst_slew] - $worst_pin] \t]
close $out
puts "eco paths: [llength $registers] registers, [llength $nets] nets"
