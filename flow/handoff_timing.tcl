source [file join [file dirname [info script]] handoff_corner.tcl]
set design $::env(TIMING_DESIGN)
set sdc_file $::env(TIMING_SDC)
set output_file $::env(TIMING_OUT)

# the routed netlist with the corner's parasitics, or the timing model in a shell of the block's ports
if {$design eq "routed"} {
  read_routed_netlist
} else {
  read_liberty $::env(TIMING_MODEL)
  read_verilog $::env(TIMING_SHELL)
  link_design pascoite_ntb_shell
}

# The model's setup and hold carry the block's derates, while its clock-to-output arcs are nominal and take the
# derate of the design around it. The shell gets the clocks, loads and the design-wide derate, as the chip would
# give them.
set ::clock_tree_built 1
puts "constraints begin"
if {$design eq "routed"} {
  read_sdc $sdc_file
} else {
  set source [open $sdc_file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^(set_cmd_units|create_clock|set_propagated_clock|set_load) } $line] \
      || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
      eval $line
    }
  }
  close $source
}
puts "constraints end"
set out [open $output_file w]

# worst slack, total negative slack and failing endpoints per clock, and the slack of every endpoint
if {!$::env(TIMING_PORTS)} {
  foreach clock {core_clk link_clk apb_clk} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1]
      set worst ""
      set tns 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        puts $out [format "endpoint\t%s\t%s\t%s\t%.3f" $clock $delay [get_full_name [get_property $path endpoint]] $slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      if {$worst ne ""} {
        puts $out [format "slack\t%s\t%s\t%.3f\t%.3f\t%d\t%d" $clock $delay $worst $tns $failing [llength $paths]]
      }
    }
  }
}

# Port times: a few ports of each interface are timed against their clock with no delay outside and no uncertainty,
# which leaves the setup and hold seen at the port and the clock-to-output, as a timing model gives them.
proc path_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

if {$::env(TIMING_PORTS)} {
  set interfaces {
    core_clk {cw_valid cw_eod cw_data[0] cw_data[255] cw_addr[47] cw_be[31] cw_id[0] cw_ready dd_valid dd_id[7]
      dd_status[0] dd_info[59]}
    link_clk {lk_rx_valid lk_rx_sop lk_rx_hdr[0] lk_rx_data[0] lk_tx_ready lk_tx_valid lk_tx_sop lk_tx_data[255]
      lk_tx_hdr[127] lk_tx_dwen[0] lk_rx_ready}
    apb_clk {apb_psel apb_penable apb_paddr[11] apb_pwdata[31] apb_prdata[0] apb_pready apb_pslverr apb_irq}
  }
  # each scan port is timed against the clock of its chain, as the constraints give it
  set source [open $sdc_file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\] .*\[get_ports \{(scan_(?:in|out)\[\d+\])\}\]$} \
      $line -> clock port] && $port ni [dict get $interfaces $clock]} {
      dict lappend interfaces $clock $port
    }
  }
  close $source

  # A pin held by case analysis never switches, but the timer still carries its slew through the gate that it enters
  # (109 ps from scan_mode into the scan-out gates, 1.4 ps at scan_out at SS). The model writer leaves that slew out,
  # so the arcs from every held pin behind a held port, through its buffers, are cut before the port times are read.
  set source [open $sdc_file]
  set held_ports [regexp -all -inline -line {^set_case_analysis [01] \[get_ports \{(\S+)\}\]$} [read $source]]
  close $source
  set cut 0
  foreach {line port} $held_ports {
    set nets [get_nets $port]
    while {$nets ne ""} {
      set next {}
      foreach net $nets {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          set master [get_lib_cells -of_objects $cell]
          if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          } else {
            set_disable_timing $pin
            incr cut
          }
        }
      }
      set nets $next
    }
  }
  puts "arcs cut at $cut held pins"
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  dict for {clock names} $interfaces {
    foreach port [get_ports $names] {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
      } else {
        set_output_delay 0 -clock $clock $port
      }
    }
  }
  dict for {clock names} $interfaces {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $names] {
      set name [get_full_name $port]
      if {[get_property $port direction] eq "input"} {
        foreach {delay kind} {max setup min hold} {
          set path [lindex [find_timing_paths -from $port -path_delay $delay -sort_by_slack] 0]
          if {$path eq ""} {
            continue
          }
          set slack [get_property $path slack]
          if {$kind eq "setup"} {
            set value [expr {$period - $slack}]
          } else {
            set value [expr {-$slack}]
          }
          puts $out [format "port\t%s\t%s\t%s\t%.3f" $name $clock $kind $value]
        }
      } else {
        foreach {delay kind} {max clock_to_output_max min clock_to_output_min} {
          set path [lindex [find_timing_paths -to $port -path_delay $delay -sort_by_slack] 0]
          if {$path eq ""} {
            continue
          }
          puts $out [format "port\t%s\t%s\t%s\t%.3f" $name $clock $kind [path_arrival $path]]
        }
      }
    }
  }
}
close $out
