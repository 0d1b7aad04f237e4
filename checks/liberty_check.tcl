source checks/timing_setup.tcl

set ports [dict get {
  func {
    core0_req_valid core0_req_ready core0_rd_last
    core1_req_addr[12] core1_req_write core1_wr_strb[5]
    core2_wr_valid core2_wr_data[17] core2_wr_ready
    core3_rd_ready core3_rd_valid core3_rd_data[40]
    dfi_rddata[5] dfi_rddata_valid dfi_init_complete dfi_address[3] dfi_cs_n dfi_wrdata[9] dfi_cke
    apb_paddr[2] apb_psel apb_pwdata[7] apb_prdata[0] apb_pready
    rst_n fabric_phase
  }
  shift {
    scan_in[0] scan_in[7] scan_in[15] scan_out[0] scan_out[7] scan_out[15]
    core0_req_valid dfi_address[3]
  }
  capture {
    scan_in[0] scan_in[7] scan_in[15] scan_out[0] scan_out[7] scan_out[15]
    core0_req_valid dfi_address[3] apb_pwdata[7] apb_prdata[0]
  }
} $::env(MODE)]

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# the clock port is the last pin of a path traced back from its end
proc clock_port {path} {
  get_full_name [lindex [$path pins] end]
}

# An input's constraint is taken from the port onwards, without the clock uncertainty, which the parent adds on
# its own. The margin is the library's setup time, or its hold time with the sign of the required time.
proc input_constraint {path_end side} {
  set points [get_property $path_end points]
  set delay [expr {[$path_end data_arrival_time] - [[lindex $points 0] arrival]}]
  set latency [$path_end target_clk_delay]
  if {$side eq "max"} {
    return [expr {$delay - $latency - [$path_end crpr] + [$path_end margin]}]
  }
  return [expr {$latency + [$path_end crpr] + [$path_end margin] - $delay}]
}

# An output's delay counts from the launching edge at the clock port, the latest rising edge of the launching clock
# before the data leaves the register.
proc output_delay {path_end} {
  set path [$path_end path]
  if {[lindex [$path tag] 4] ne "^"} {
    error "[get_full_name [get_property $path_end endpoint]] is launched on a falling clock edge"
  }
  set clock [$path_end source_clk]
  set rise [lindex [$clock waveform] 0]
  set start [[$path start_path] arrival]
  set edge [expr {$rise + [$clock period] * floor(($start - $rise) / [$clock period])}]
  return [expr {[$path_end data_arrival_time] - $edge}]
}

set table [open $::env(OUTPUT) w]
puts $table [join [list port direction arc transition clock flat_ns paths] \t]

foreach name $ports {
  set port [get_ports $name]
  if {$port eq ""} {
    error "no port $name"
  }
  set direction [get_property $port direction]
  foreach {side arc} [expr {$direction eq "input" ? {max setup min hold} : {max delay_max min delay_min}}] {
    foreach transition {rise fall} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -path_delay $side -${transition}_from $port -group_path_count 1 \
          -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -path_delay $side -${transition}_to $port -group_path_count 1 \
          -endpoint_path_count 1]
      }

      # worst of each path group, which for a port is one clock each
      set value ""
      set larger [expr {$direction eq "input" || $side eq "max"}]
      set clocks {}
      set count 0
      foreach path_end $ends {
        if {$direction eq "input"} {
          if {![$path_end is_check]} continue
          set this [input_constraint $path_end $side]
          lappend clocks [clock_port [$path_end target_clk_path]]
        } else {
          if {![$path_end is_output_delay]} continue
          set this [output_delay $path_end]
          lappend clocks [clock_port [$path_end path]]
        }
        incr count
        if {$value eq "" || ($larger ? $this > $value : $this < $value)} {
          set value $this
        }
      }

      set clocks [lsort -unique $clocks]
      if {$value eq ""} {
        puts $table [join [list $name $direction $arc $transition - none 0] \t]
      } elseif {[llength $clocks] != 1} {
        error "$name $arc $transition is timed against several clock ports: $clocks"
      } else {
        puts $table [join [list $name $direction $arc $transition $clocks [ns $value] $count] \t]
      }
    }
  }
}
close $table
puts "flat timing of [llength $ports] ports written to $::env(OUTPUT)"
