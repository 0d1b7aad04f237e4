source flow/setup.tcl

set block [ord::get_db_block]

# supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 stripes alternate between VDD and VSS every 32 um and are the block's supply pins. At 10 um they cover
# 31% of the layer, inside its density window without fill. The stack from a rail up to them is held to three cuts
# across, so that it blocks about 1.2 um of the vertical layers below.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 64.0 -offset 16.0

# Metal5 stripes lie midway between two rails, since one over a rail of the other net would cut that rail's stacks.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 151.2 -offset 39.69
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The short VDD! pins reach 47 um into the SRAM from its pin edge and VDDARRAY! covers the rest, so Metal5 pairs
# every 20 um put at least two stripes of each net across both, in either orientation.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on a net
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins]} {
  error "[llength $open_pins] supply pins on no net, first [lindex $open_pins 0]"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT_DB)
