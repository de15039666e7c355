set flow_dir [file dirname [info script]]
set release_dir $::env(RELEASE_LAYOUT_DIR)
set eco_dir $::env(ECO_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/scenes.tcl
read_db $release_dir/final.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
source $flow_dir/schedule.tcl
source $flow_dir/clock_arrivals.tcl
source $flow_dir/timing_report.tcl
source $flow_dir/spare_cells.tcl
source $flow_dir/eco2_spares.tcl
set block [ord::get_db_block]

# queries on release 2.0's netlist; each names the cell it expects, so that another database stops the script
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc driver {net master} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $master [[$inst getMaster] getName]]} {
        error "[$net getName] is driven by [$inst getName], a [[$inst getMaster] getName], not $master"
      }
      return $inst
    }
  }
  error "[$net getName] has no driver"
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# the one load of a net on a cell of the given master, with its pin
proc load_pin {net master} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $master [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName] has [llength $found] loads on $master, not one"
  }
  return [lindex $found 0]
}

# the buffered copy of an input port
proc port_buffer_net {name} {
  set iterm [load_pin [port_net $name] BUF*]
  return [[[$iterm getInst] findITerm Y] getNet]
}

# nets of the change
set ctrl_flop {u_regs.ctrl_no_snoop$_SDFFE_PP0P_}
set ctrl_next [driver [pin_net $ctrl_flop D] OAI22x1_*]
set ctrl_hold [input_net $ctrl_next A1]
set ctrl_keep [input_net $ctrl_next B1]
set ctrl_clock [pin_net $ctrl_flop CLK]
set ctrl_keep_logic [driver $ctrl_keep OR3x1_*]
set address_ctrl_n [input_net $ctrl_keep_logic C]
driver $address_ctrl_n INVx1_*
set wdata3_n [pin_net {u_regs.access_wdata[3]$_DFFE_PP_} QN]
set rdata3_next [driver [pin_net {u_regs.reg_rdata[3]$_DFFE_PP_} D] AO32x1_*]
set rdata3_value [input_net $rdata3_next A2]
driver $rdata3_value INVx1_*

set link_busy_next [pin_net {u_splitter.link_busy_q$_DFF_P_} D]
driver $link_busy_next INVx5_*
set at_end_n [pin_net {u_splitter.write_at_end_q$_DFFE_PP_} QN]
set line_end_n [pin_net {u_splitter.write_line_end_q$_DFFE_PP_} QN]
set splitter_clock [pin_net {u_splitter.write_line_end_q$_DFFE_PP_} CLK]
set join_term [load_pin $at_end_n OR4x1_*]

set message_clock [pin_net {u_link_rx.write_is_cpl$_DFF_P_} CLK]
set in_tlp_n [pin_net {u_link_rx.in_tlp$_DFFE_PP_} QN]
set write_valid_n [pin_net {u_link_rx.write_valid$_DFF_P_} QN]
set push_term [load_pin $write_valid_n OR3x1_*]

# The new registers join the chain of their clock between two neighbours of the same leaf: JOIN_OFF after
# CPL_TIMEOUT bit 6, the splitter's copy of it after a byte-enable register of the open write, and the message flag
# after a completion FIFO requester bit.
set join_chain_next {u_regs.cpl_timeout[0]$_SDFFE_PP0P_}
set copy_chain_next {u_window.tr_data[108]$_DFFE_PP_}
set message_chain_next {u_cpl_fifo.g_entry[7].requester[10]$_DFF_P_}

# Every connection of the change, by spare cell and pin. A spare on this list is freed from its group's tie nets, and
# every other spare stays tied.
set eco_nets {
  join_off_n join_off join_off_d address_ctrl_join rdata3_value_n rdata3_with_join join_off_copy_n link_busy_gated_n
  link_busy_gated at_end at_end_joinable_n message_high_n message_low message_framed_n message_high_framed
  message_flag_d_n message_flag_d message_flag_n write_valid write_push_n
}
foreach name $eco_nets {
  set net [odb::dbNet_create $block eco2_$name]
  set eco_net($name) $net
}

set join_chain_si [pin_net $join_chain_next SI]
set copy_chain_si [pin_net $copy_chain_next SI]
set message_chain_si [pin_net $message_chain_next SI]
set join_scan_enable [pin_net $join_chain_next SE]
set copy_scan_enable [pin_net $copy_chain_next SE]
set message_scan_enable [pin_net $message_chain_next SE]

set connections [list \
  spare_g20_flop0 CLK $ctrl_clock \
  spare_g20_flop0 D $eco_net(join_off_d) \
  spare_g20_flop0 SI $join_chain_si \
  spare_g20_flop0 SE $join_scan_enable \
  spare_g20_flop0 QN $eco_net(join_off_n) \
  spare_g20_oai0 A1 $ctrl_hold \
  spare_g20_oai0 A2 $eco_net(join_off_n) \
  spare_g20_oai0 B1 $ctrl_keep \
  spare_g20_oai0 B2 $wdata3_n \
  spare_g20_oai0 Y $eco_net(join_off_d) \
  spare_g20_nor0 A $address_ctrl_n \
  spare_g20_nor0 B $eco_net(join_off_n) \
  spare_g20_nor0 Y $eco_net(address_ctrl_join) \
  spare_g20_nor1 A $rdata3_value \
  spare_g20_nor1 B $eco_net(address_ctrl_join) \
  spare_g20_nor1 Y $eco_net(rdata3_value_n) \
  spare_g20_inv0 A $eco_net(rdata3_value_n) \
  spare_g20_inv0 Y $eco_net(rdata3_with_join) \
  spare_g20_inv1 A $eco_net(join_off_n) \
  spare_g20_inv1 Y $eco_net(join_off) \
  spare_g32_flop0 CLK $splitter_clock \
  spare_g32_flop0 D $eco_net(join_off) \
  spare_g32_flop0 SI $copy_chain_si \
  spare_g32_flop0 SE $copy_scan_enable \
  spare_g32_flop0 QN $eco_net(join_off_copy_n) \
  spare_g32_nand0 A $link_busy_next \
  spare_g32_nand0 B $eco_net(join_off_copy_n) \
  spare_g32_nand0 Y $eco_net(link_busy_gated_n) \
  spare_g32_inv0 A $eco_net(link_busy_gated_n) \
  spare_g32_inv0 Y $eco_net(link_busy_gated) \
  spare_g32_inv1 A $at_end_n \
  spare_g32_inv1 Y $eco_net(at_end) \
  spare_g32_oai0 A1 $eco_net(at_end) \
  spare_g32_oai0 A2 $eco_net(at_end) \
  spare_g32_oai0 B1 $eco_net(join_off_copy_n) \
  spare_g32_oai0 B2 $line_end_n \
  spare_g32_oai0 Y $eco_net(at_end_joinable_n) \
  spare_g29_nor0 A [port_buffer_net {lk_rx_hdr[31]}] \
  spare_g29_nor0 B [port_buffer_net {lk_rx_hdr[27]}] \
  spare_g29_nor0 Y $eco_net(message_low) \
  spare_g29_nand0 A [port_buffer_net {lk_rx_hdr[29]}] \
  spare_g29_nand0 B [port_buffer_net {lk_rx_hdr[28]}] \
  spare_g29_nand0 Y $eco_net(message_high_n) \
  spare_g29_nand1 A [port_buffer_net lk_rx_sop] \
  spare_g29_nand1 B $in_tlp_n \
  spare_g29_nand1 Y $eco_net(message_framed_n) \
  spare_g29_nor1 A $eco_net(message_high_n) \
  spare_g29_nor1 B $eco_net(message_framed_n) \
  spare_g29_nor1 Y $eco_net(message_high_framed) \
  spare_g29_aoi0 A1 $eco_net(message_low) \
  spare_g29_aoi0 A2 $eco_net(message_high_framed) \
  spare_g29_aoi0 B1 $eco_net(message_low) \
  spare_g29_aoi0 B2 $eco_net(message_high_framed) \
  spare_g29_aoi0 Y $eco_net(message_flag_d_n) \
  spare_g29_inv0 A $eco_net(message_flag_d_n) \
  spare_g29_inv0 Y $eco_net(message_flag_d) \
  spare_g29_flop0 CLK $message_clock \
  spare_g29_flop0 D $eco_net(message_flag_d) \
  spare_g29_flop0 SI $message_chain_si \
  spare_g29_flop0 SE $message_scan_enable \
  spare_g29_flop0 QN $eco_net(message_flag_n) \
  spare_g18_inv0 A $write_valid_n \
  spare_g18_inv0 Y $eco_net(write_valid) \
  spare_g18_oai0 A1 $eco_net(write_valid) \
  spare_g18_oai0 A2 $eco_net(write_valid) \
  spare_g18_oai0 B1 $eco_net(message_flag_n) \
  spare_g18_oai0 B2 $eco_net(message_flag_n) \
  spare_g18_oai0 Y $eco_net(write_push_n) \
]

# loads of release 2.0's cells that move to the new logic
set rewired [list \
  [[instance $join_chain_next] findITerm SI] $eco_net(join_off_n) \
  [[instance $copy_chain_next] findITerm SI] $eco_net(join_off_copy_n) \
  [$rdata3_next findITerm A2] $eco_net(rdata3_with_join) \
  [[instance {u_splitter.link_busy_q$_DFF_P_}] findITerm D] $eco_net(link_busy_gated) \
  $join_term $eco_net(at_end_joinable_n) \
  [[instance $message_chain_next] findITerm SI] $eco_net(message_flag_n) \
  $push_term $eco_net(write_push_n) \
]

set used_spares {}
foreach {name pin net} $connections {
  if {$name ni $used_spares} {
    lappend used_spares $name
  }
}

# Routing from here is incremental: only the nets whose pins change are routed again.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# dont_touch is lifted from exactly the spares that are used and their groups' tie nets, which lose pins
set touched {}
foreach name $used_spares {
  set inst [instance $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 0
      if {$net ni $touched} {
        lappend touched $net
      }
      $iterm disconnect
    }
  }
}

foreach {name pin net} $connections {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  $iterm connect $net
  if {$net ni $touched} {
    lappend touched $net
  }
}

foreach {iterm net} $rewired {
  set old [$iterm getNet]
  if {$old ni $touched} {
    lappend touched $old
  }
  $iterm disconnect
  $iterm connect $net
}

# a net with a driver and no load, or the reverse, would be a fault of the table
foreach name $eco_nets {
  set loads 0
  set drivers 0
  foreach iterm [$eco_net($name) getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco2_$name has $drivers drivers and $loads loads"
  }
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco2: [llength $used_spares] spares used, [llength $touched] nets to route: [lsort [lmap net $touched {$net getName}]]"
set used_list [open $eco_dir/used_spares.txt w]
puts $used_list [join [lsort $used_spares] "\n"]
close $used_list

# the chains that grew
write_scan_chains $eco_dir/scan_chains.txt

check_spares_used eco2 $used_spares
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
global_connect
detailed_route -check_only -output_drc $eco_dir/final_drc.rpt

# the database first: extraction drops the router's patches
check_spares_used finish $used_spares
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $eco_dir/final_$corner.spef
}
read_spef $eco_dir/final_slow.spef
write_timing_report $eco_dir/final_timing.rpt "ECO 2, extracted parasitics"
write_clock_arrivals $eco_dir/final_arrivals.tsv
set hold_list [open $release_dir/route_hold_cells.txt]
set hold_cells [split [string trim [read $hold_list]] "\n"]
close $hold_list
write_cell_report $eco_dir/final_cells.rpt $hold_cells
write_unconstrained $eco_dir/final_unconstrained.rpt
