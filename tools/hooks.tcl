# options of the place-and-route tool beyond OpenROAD's own

# nets of ports under case analysis are left unbuffered unless asked for, and scan_mode reaches every clock gate,
# reset hold and root mux
set repair_design_options {-case_ports}

# no copies of the root mux, because scan_clk enters it too and a copy fed apart unbalanced the tree in shift, and a
# skew bound, without which the tree builder spends skew on timing
set cts_options [list -no_gate_clones -max_skew $cts_max_skew]

# the router's own check of a finished layout
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# hold repair leaves ends that already meet the margin alone, which it would otherwise pad too
set hold_repair_options {-hold_missed_only}
