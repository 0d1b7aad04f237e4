set ::clock_tree_built 1
source flow/setup.tcl

set reports $::env(REPORTS)
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]

# mean clock arrival at the register and SRAM clock pins behind a root mux, in ns, down through buffers, inverters
# and clock gates
proc mean_arrival {mux} {
  set sum 0.0
  set count 0
  set nets [list [[[[ord::get_db_block] findInst $mux] findITerm X] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[$term getInst] getMaster]
      set pin [[$term getMTerm] getName]
      set gate [string match *gcp* [$master getName]]
      if {!$gate && [$master isSequential] && $pin in {CLK A_CLK B_CLK}} {
        set arrival [get_property [get_pins [[$term getInst] getName]/$pin] arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        incr count
      } elseif {$pin in {A CLK}} {
        foreach out [[$term getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  if {$count == 0} {
    error "no register clock arrival behind $mux"
  }
  return [expr {$sum / $count}]
}

# scan_clk leg of the APB root mux
# The pclk tree is shallow and its registers are clocked about 0.8 ns before the clk_ck family's at the slow corner.
# The two are asynchronous in func, but under scan_clk that gap is hold that shift and capture paid for with
# buffers, so delay cells go on the scan_clk input of the APB mux alone, each time the one that narrows the gap most.
set apb_mux u_clocks.u_mux_p.u_cell
set ck_mux u_clocks.u_mux_ck.u_cell
set mux_box [[[ord::get_db_block] findInst $apb_mux] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {[$mux_box xMin] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]]

proc arrival_gap {} {
  estimate_parasitics -placement
  expr {[mean_arrival $::ck_mux] - [mean_arrival $::apb_mux]}
}

proc add_delay_cell {cell} {
  insert_buffer -load_pins [get_pins $::apb_mux/A1] -buffer_cell $cell -location $::location \
    -buffer_name scan_balance -net_name scan_balance
}

set gap [arrival_gap]
puts [format "scan_clk arrival gap before balancing: %.3f ns" $gap]
set added {}
while {[llength $added] < $scan_balance_limit} {
  set best ""
  set best_gap $gap
  foreach cell $scan_balance_cells {
    set name [get_full_name [add_delay_cell $cell]]
    set trial [arrival_gap]
    if {$name eq ""} {
      error "no name for the delay cell just added"
    }
    remove_buffers $name
    if {abs($trial) < abs($best_gap)} {
      set best $cell
      set best_gap $trial
    }
  }
  if {$best eq ""} break
  add_delay_cell $best
  set gap [arrival_gap]
  lappend added $best
}
puts [format "scan_clk arrival gap after the delay cells %s: %.3f ns" $added $gap]
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name $reports/scan_balance_placement.rpt

source flow/report_clocks.tcl
write_db $::env(OUTPUT_DB)
