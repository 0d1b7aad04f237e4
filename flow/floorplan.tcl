source flow/setup.tcl

set block [ord::get_db_block]
set site CoreSite
set site_width 0.48
set row_height 3.78

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die and core
# Rows start on the site grid from the die origin, so each margin is rounded up to whole sites and rows, and the core
# takes the whole sites and rows that remain.
lassign $die_size die_width die_height
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_sites [expr {int(floor(($die_width - 2.0 * $margin_x) / $site_width + 1e-6))}]
set core_rows [expr {int(floor(($die_height - 2.0 * $margin_y) / $row_height + 1e-6))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# The die is summed from the core and margins again, since the pins are rounded to their grid from halves of its
# width and a value off by one bit in the last place moved the DFI pins by a site.
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks
# The core corner lies on a multiple of both pitches, so tracks from the die origin meet the cells' pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAM roles from instance names
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set role write
  set core ""
  set half ""
  set numbers {}
  foreach part [split [string tolower [$inst getName]] {_./\[\]\\}] {
    if {[string match desc* $part]} {
      set role descriptor
    } elseif {[regexp {^(?:core|c)([0-3])$} $part -> number]} {
      set core $number
    } elseif {$part in {low lo}} {
      set half low
    } elseif {$part in {high hi}} {
      set half high
    } elseif {[string is digit -strict $part]} {
      lappend numbers $part
    }
  }
  if {$role eq "write" && $core eq ""} {
    set numbers [lassign $numbers core]
  }
  if {$half eq "" && [llength $numbers] == 1} {
    set half [lindex {low high} [lindex $numbers 0]]
  }
  set key [concat $role $core $half]
  if {[dict exists $srams $key]} {
    error "SRAMs [[dict get $srams $key] getName] and [$inst getName] both read as $key"
  }
  dict set srams $key $inst
}

# SRAM columns
# From the south each column holds two write-data pairs and one descriptor SRAM. The lower SRAM of a pair is
# flipped so that the pair's pins face each other across the channel, and the descriptor SRAM faces north.
if {[dict size $srams] != 10} {
  error "expected 10 SRAMs of $sram_masters, found [dict size $srams]"
}
dict for {key inst} $srams {
  set expected [expr {[lindex $key 0] eq "descriptor" ? $descriptor_sram : $sram}]
  if {[[$inst getMaster] getName] ne $expected} {
    error "SRAM [$inst getName] reads as $key but is a [[$inst getMaster] getName], not a $expected"
  }
}

# The descriptor SRAM may be taller and narrower than the write-data SRAMs. It tops each column, flush with the
# column's outer core edge.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size $sram] sram_width sram_height
lassign [master_size $descriptor_sram] descriptor_width descriptor_height
set channel $sram_channel
set back_gap $sram_back_gap
set column_offsets [list 0.0 \
  [expr {$sram_height + $channel}] \
  [expr {2 * $sram_height + $channel + $back_gap}] \
  [expr {3 * $sram_height + 2 * $channel + $back_gap}] \
  [expr {4 * $sram_height + 2 * $channel + 2 * $back_gap}]]
set column_top [expr {$core_bottom + 4 * $sram_height + $descriptor_height + 2 * $channel + 2 * $back_gap}]
set columns [dict create \
  west [list $core_left $core_left {{write 0 low} {write 0 high} {write 1 low} {write 1 high} {descriptor low}}] \
  east [list [expr {$core_right - $sram_width}] [expr {$core_right - $descriptor_width}] \
    {{write 3 low} {write 3 high} {write 2 low} {write 2 high} {descriptor high}}]]

set band_height [expr {$core_top - $column_top}]
set centre_width [expr {$core_width - 2 * max($sram_width, $descriptor_width)}]
if {$band_height < $band_min || $centre_width < $centre_min} {
  error [format "core of %.2f x %.2f um leaves %.0f um above the SRAM columns and %.0f um between them" \
    $core_width $core_height $band_height $centre_width]
}

foreach side {west east} {
  lassign [dict get $columns $side] write_x descriptor_x keys
  foreach key $keys offset $column_offsets orientation {MX R0 MX R0 MX} {
    if {![dict exists $srams $key]} {
      error "no SRAM instance reads as $key; found: [lmap inst [dict values $srams] {$inst getName}]"
    }
    set x [expr {[lindex $key 0] eq "descriptor" ? $descriptor_x : $write_x}]
    place_macro -macro_name [[dict get $srams $key] getName] -exact \
      -location [list $x [expr {$core_bottom + $offset}]] -orientation $orientation
  }
}

# rows and keep-outs
set halo_x 4.8
cut_rows -halo_width_x $halo_x -halo_width_y $row_height

# Rows beside a descriptor SRAM narrower than the column are cut back to the column's inner edge, as beside the
# write-data SRAMs. Left in place, their rails ran under a TopMetal1 stripe that the SRAM grid's Metal5 stripes also
# reach, and the two via stacks overlapped at the router's check.
if {$descriptor_width < $sram_width} {
  set dbu [$block getDbUnitsPerMicron]
  set site_step [expr {round($site_width * $dbu)}]
  set strip_bottom [expr {round(($core_bottom + [lindex $column_offsets end] - $row_height) * $dbu)}]
  set strip_top [expr {round(($column_top + $row_height) * $dbu)}]
  set west_limit [expr {round(($core_left + $sram_width + $halo_x) * $dbu)}]
  set east_limit [expr {round(($core_right - $sram_width - $halo_x) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $strip_bottom || [$box yMin] >= $strip_top} continue
    set left [$box xMin]
    set right [$box xMax]
    if {$left < $west_limit} {
      set left [expr {($west_limit + $site_step - 1) / $site_step * $site_step}]
    }
    if {$right > $east_limit} {
      set right [expr {$east_limit / $site_step * $site_step}]
    }
    if {$left == [$box xMin] && $right == [$box xMax]} continue
    set name [$row getName]
    set site_master [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    if {$right > $left} {
      odb::dbRow_create $block $name $site_master $left $origin_y $orient HORIZONTAL \
        [expr {($right - $left) / $site_step}] $site_step
    }
  }
}

foreach side {west east} {
  set left [lindex [dict get $columns $side] 0]
  set right [expr {$left + $sram_width}]
  foreach pair {0 2} {
    set back_bottom [expr {$core_bottom + [lindex $column_offsets [expr {$pair + 1}]] + $sram_height}]
    create_blockage -region [list $left $back_bottom $right [expr {$back_bottom + $back_gap}]]

    # The channel's last 40 um towards the centre carry every wire into and out of the pair, so the placer must
    # leave them to buffers.
    set channel_bottom [expr {$core_bottom + [lindex $column_offsets $pair] + $sram_height}]
    if {$side eq "west"} {
      set mouth [list [expr {$right - 40.0}] $channel_bottom $right [expr {$channel_bottom + $channel}]]
    } else {
      set mouth [list $left $channel_bottom [expr {$left + 40.0}] [expr {$channel_bottom + $channel}]]
    }
    create_blockage -region $mouth -soft
  }
}

# pins
proc bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Positions are put on the layer's tracks, 0.48 um apart across the north and south edges and 0.42 um across the
# others, and the pin's centre lies half its 0.72 um length inside the die.
proc place_edge_pins {ports edge layer start pitch} {
  if {$edge in {north south}} {
    set grid 0.48
    set size {0.2 0.72}
  } else {
    set grid 0.42
    set size {0.72 0.2}
  }
  set start [expr {round($start / $grid) * $grid}]
  foreach port $ports {
    switch $edge {
      north {set location [list $start [expr {$::die_height - 0.36}]]}
      south {set location [list $start 0.36]}
      west {set location [list 0.36 $start]}
      east {set location [list [expr {$::die_width - 0.36}] $start]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set start [expr {$start + $pitch}]
  }
}

# north edge, one group per core in the port list's order, core 0 westmost
set core_pitch 2.4
for {set core 0} {$core < 4} {incr core} {
  set ports {}
  foreach {field width} {
    req_valid 1 req_ready 1 req_addr 28 req_write 1 req_tag 4
    wr_valid 1 wr_ready 1 wr_data 64 wr_strb 8
    rd_valid 1 rd_ready 1 rd_data 64 rd_tag 4 rd_last 1
  } {
    lappend ports {*}[bits core${core}_$field $width]
  }
  set centre [expr {(2 * $core + 1) * $die_width / 8.0}]
  place_edge_pins $ports north Metal4 [expr {$centre - ([llength $ports] - 1) * $core_pitch / 2.0}] $core_pitch
}

# south edge, clk_ck in the middle, write data to the west and read data to the east
set middle [expr {$die_width / 2.0}]
place_edge_pins {rst_n clk_ck fabric_phase} south Metal4 [expr {$middle - $dfi_pitch}] $dfi_pitch
set ports [concat [bits dfi_wrdata 32] [bits dfi_wrdata_mask 4] dfi_wrdata_en [bits dfi_address 14] [bits dfi_bank 3] \
  dfi_cs_n dfi_ras_n dfi_cas_n dfi_we_n]
place_edge_pins $ports south Metal4 [expr {$middle - ([llength $ports] + 1) * $dfi_pitch}] $dfi_pitch
set ports [concat dfi_cke dfi_odt dfi_dram_clk_disable dfi_init_start dfi_init_complete dfi_rddata_en \
  dfi_rddata_valid [bits dfi_rddata 32]]
place_edge_pins $ports south Metal4 [expr {$middle + 2 * $dfi_pitch}] $dfi_pitch

# west and east edges, beside the north band
# A layout whose columns differ from release 2.1's sets side_pin_centre to keep both groups at that release's places.
set side_pitch 2.52
set band_middle [expr {($column_top + $core_top) / 2.0}]
if {[info exists side_pin_centre]} {
  set band_middle $side_pin_centre
}
set ports [concat presetn pclk apb_psel apb_penable apb_pwrite [bits apb_paddr 12] [bits apb_pwdata 32] \
  [bits apb_prdata 32] apb_pready apb_pslverr]
place_edge_pins $ports west Metal3 [expr {$band_middle - ([llength $ports] - 1) * $side_pitch / 2.0}] $side_pitch
set ports [concat scan_clk scan_mode scan_en [bits scan_in 16] [bits scan_out 16]]
place_edge_pins $ports east Metal3 [expr {$band_middle - ([llength $ports] - 1) * $side_pitch / 2.0}] $side_pitch

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place on the edges"
  }
}

# summary
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f %.2f)\ncell area %.0f um2, SRAM area %.0f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $core_left $core_bottom $cell_area $macro_area $utilization]
puts $summary
if {[info exists ::env(REPORTS)]} {
  file mkdir $::env(REPORTS)
  set report [open $::env(REPORTS)/floorplan.rpt w]
  puts $report $summary
  close $report
}

write_db $::env(OUTPUT_DB)
