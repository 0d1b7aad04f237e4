source flow/setup.tcl

set reports $::env(REPORTS)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer at every port, including the clock and case-analysis inputs that buffer_ports leaves out
proc buffer_bare_inputs {} {
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set bare 0
    foreach load [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $::port_buffer -buffer_name port_buffer \
        -net_name port_net
    }
  }
}
buffer_ports -buffer_cell $port_buffer
buffer_bare_inputs

# root cell group at the centre of the related clocks' sinks
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks {clk_ck clk_h clk_q}]] -filter "is_clock"] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr sinks
}
if {$sinks == 0} {
  error "no register of clk_ck, clk_h or clk_q found"
}
set centre_x [expr {int($sum_x / $sinks)}]
set centre_y [expr {int($sum_y / $sinks)}]
puts [format "root group at %.1f %.1f um, centre of %d sinks" [expr {double($centre_x) / $dbu}] \
  [expr {double($centre_y) / $dbu}] $sinks]

set x $centre_x
foreach name {u_clocks.u_mux_p.u_cell u_clocks.u_mux_ck.u_cell u_clocks.u_gate_ck.u_cell u_clocks.u_gate_h.u_cell
  u_clocks.u_gate_q.u_cell} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "root cell $name not found"
  }
  $inst setLocation $x $centre_y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
detailed_placement -max_displacement $max_displacement

# trees, leaves of at most eight sinks for the Liberty fanout limit
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -apply_ndr $cts_ndr {*}$cts_options
set_propagated_clock [all_clocks]

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints

# timing repair on the built tree, hold with a margin for the SRAM inputs
# long wires are cut here because routed nets are not cut for length later, and a scan input that runs 1.7 mm to the
# head of its chain was over its capacitance limit at sign-off's maximum RC
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization \
  -max_wire_length $max_wire_length {*}$repair_design_options

# scan_mode tree
# scan_mode is constant in every mode, so repair sizes the buffers that it cuts into the tree's long wires for no
# slew at all. One such sg13g2_buf_1 drove 900 um to a test enable at 1.13 ns in sign-off, so they take the tree's
# own buffer.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2}
set tree_master [[ord::get_db] findMaster $reset_buffer]
set resized 0
set nets [list [[[ord::get_db_block] findBTerm scan_mode] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getName] in $weak_buffers} {
      $inst swapMaster $tree_master
      incr resized
    }
    lappend nets [[$inst findITerm X] getNet]
  }
}
puts "scan_mode tree: $resized buffers resized to $reset_buffer"

buffer_bare_inputs

# port nets
# Setup repair can take a port's buffer out and hang a gate on the port, so the port nets keep their loads from here
# on. Repair may still size the port buffers.
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}

repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# area recovery on the paths that keep more setup slack than the setting, where one is given
if {$recover_area_margin ne ""} {
  repair_timing -recover_power 100 -setup_margin $recover_area_margin
}
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
puts "hold buffers added: [expr {[llength [get_cells *]] - $cells_before}]"
detailed_placement -max_displacement $max_displacement
global_connect
check_placement -verbose -report_file_name $reports/cts_placement.rpt

estimate_parasitics -placement
source flow/report_timing.tcl
source flow/report_clocks.tcl

write_db $::env(OUTPUT_DB)
