# options of the place-and-route tool beyond OpenROAD's own

# nets of ports under case analysis are left unbuffered unless asked for, and scan_mode reaches every clock gate,
# reset hold and root mux
set repair_design_options {-case_ports}
