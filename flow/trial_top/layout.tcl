set design $::env(DESIGN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set output $::env(TRIAL)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(BLOCK_LEF)
read_verilog $::env(NETLIST)
link_design trial_top

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set instance [$block findInst u_dmc]
set master [$instance getMaster]
set block_width [expr {[$master getWidth] / double($scale)}]
set block_height [expr {[$master getHeight] / double($scale)}]

# die
# The margin is a whole number of both signal track pitches (0.48 and 0.42 um) and of the row height (3.78 um), so
# the tracks from the die origin pass through the block's pins.
set margin 30.24
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $block_width}] [expr {$margin + $block_height}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# block
$instance setOrient R0
$instance setLocation [expr {round($margin * $scale)}] [expr {round($margin * $scale)}]
$instance setPlacementStatus FIRM

# a port on the die edge beside each block pin, on the same layer and track
set edges {north 0 east 0 south 0 west 0}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x1 [expr {[$box xMin] / double($scale)}]
  set y1 [expr {[$box yMin] / double($scale)}]
  set x2 [expr {[$box xMax] / double($scale)}]
  set y2 [expr {[$box yMax] / double($scale)}]
  set x [expr {$margin + ($x1 + $x2) / 2}]
  set y [expr {$margin + ($y1 + $y2) / 2}]
  if {$y2 == $block_height} {
    set edge north
    set location [list $x [expr {$die_height - 0.36}]]
  } elseif {$y1 == 0} {
    set edge south
    set location [list $x 0.36]
  } elseif {$x2 == $block_width} {
    set edge east
    set location [list [expr {$die_width - 0.36}] $y]
  } elseif {$x1 == 0} {
    set edge west
    set location [list 0.36 $y]
  } else {
    error "block pin [$mterm getName] is on no edge of the block"
  }
  set size [expr {$edge in {north south} ? [list [expr {$x2 - $x1}] 0.72] : [list 0.72 [expr {$y2 - $y1}]]}]
  place_pin -pin_name [$mterm getName] -layer $layer -location $location -pin_size $size
  dict incr edges $edge
}
puts "trial top floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, block at ($margin, $margin),\
  ports [join [lmap {edge count} $edges { list $edge $count }] {, }]"

# supply grid
# The top's TopMetal2 straps run across the block and take vias down to its TopMetal1 supply pins, which is the
# connection that the abstract must allow.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 30.0 -extend_to_boundary
define_pdn_grid -name block -macro -instances u_dmc -grid_over_pg_pins -starts_with POWER
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# straps, and the block's supply pin shapes that a via reaches
set origin_x [expr {round($margin * $scale)}]
set origin_y [expr {round($margin * $scale)}]
set supply {}
foreach net {VDD VSS} {
  set vias {}
  set straps 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        if {[[$via getBottomLayer] getName] eq "TopMetal1"} {
          lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } elseif {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr straps
      }
    }
  }
  set pins 0
  set reached 0
  foreach pin [[$master findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      incr pins
      foreach via $vias {
        lassign $via x1 y1 x2 y2
        if {$x1 >= $origin_x + [$box xMin] && $x2 <= $origin_x + [$box xMax] &&
            $y1 >= $origin_y + [$box yMin] && $y2 <= $origin_y + [$box yMax]} {
          incr reached
          break
        }
      }
    }
  }
  set connected [expr {[catch {check_power_grid -net $net -error_file $output/grid_$net.rpt}] ? "open" : "connected"}]
  lappend supply "$net $straps TopMetal2 straps, [llength $vias] vias to TopMetal1, $reached of $pins block pin\
    shapes reached, $connected"
}
puts "trial top grid: [join $supply {; }]"

# signal routing on the block's layers
# Without -allow_congestion the global router stops on any overflow left, so its return means none is left.
proc drc_markers {} {
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
      return [$category getMarkerCount]
    }
  }
  error "the router left no DRC markers"
}

set_routing_layers -signal Metal2-Metal5
global_route -congestion_report_file $output/congestion.rpt -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $output/route_drc.rpt
set routed_drc [drc_markers]
source flow/settings.tcl
source tools/hooks.tcl
check_routes $output/check_drc.rpt
set checked_drc [drc_markers]

set nets 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  incr nets
  if {[$net getWire] ne "NULL"} { incr routed }
}
puts "trial top route: $routed of $nets signal nets routed on Metal2-Metal5, global route overflow 0,\
  $routed_drc violations after detailed routing, $checked_drc in the router's check of the finished layout"

write_db $::env(OUTPUT_DB)
write_def $output/trial_top.def
