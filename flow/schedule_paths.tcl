set flow_dir [file dirname [info script]]
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/scenes.tcl

# The placed database is timed with ideal clocks, so each scheduled pin and group sits at zero offset. The routed
# one (SCHEDULE_DB=final) is timed with its tree and extracted wires, and each slack is taken back to zero offset by
# the offset achieved at its corner.
set routed [expr {[info exists ::env(SCHEDULE_DB)] && $::env(SCHEDULE_DB) eq "final"}]
if {$routed} {
  read_db $layout_dir/final.odb
  set ::clock_tree_built 1
} else {
  read_db $layout_dir/place.odb
}
source $flow_dir/modes.tcl
source $platform/setRC.tcl
source $flow_dir/schedule.tcl
source $flow_dir/clock_arrivals.tcl
set block [ord::get_db_block]
if {$routed} {
  read_spef $layout_dir/final_slow.spef
  set means [dict create]
  foreach clock {core_clk link_clk} {
    foreach scene {slow fast} {
      dict set means $clock $scene [leaf_mean $clock $scene]
    }
  }
} else {
  estimate_parasitics -placement
}

# offset achieved by pins from the leaf mean at one corner, zero before the tree
proc achieved {pins clock scene} {
  global routed means
  if {!$routed} {
    return 0.0
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_latency $pin $scene $clock] - [dict get $means $clock $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# a slack or list of slacks moved by an amount
proc shifted {slacks amount} {
  return [lmap slack $slacks {expr {$slack eq "" ? "" : $slack + $amount}}]
}

# data pins of each SRAM clock pin, by the kit's views
set clock_pin_data {
  clk {inputs {addr_in* wd_in* ce_in we_in} outputs {rd_out*}}
  wclk {inputs {wen_in waddr_in* wdata_in* wmask_in*} outputs {}}
  rclk {inputs {ren_in raddr_in*} outputs {rdata_out*}}
}

# Hold repair adds delay cells to every path that an offset leaves under its margin, one about 14 ps at FF
# (BUFx2 in RVT on a light load).
set hold_margin 10
set hold_cell_delay 14

# The tree's delay at FF is about 0.66 of that at SS, and an offset built from its cells scales with it.
set ff_scale 0.66

proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# worst slack of paths that end in the group from outside it, and of paths that start in it and end outside
proc group_slacks {members scene delay} {
  set inside [dict create]
  foreach cell $members {
    dict set inside [get_full_name $cell] 1
  }
  set worst_in ""
  set worst_internal ""
  set in_paths [dict create]
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -to $members -group_path_count 100000 \
    -endpoint_path_count 20 -sort_by_slack] {
    set slack [get_property $path slack]
    if {[dict exists $inside [instance_of [get_property $path startpoint]]]} {
      if {$worst_internal eq "" || $slack < $worst_internal} {
        set worst_internal $slack
      }
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $in_paths $endpoint] || $slack < [dict get $in_paths $endpoint]} {
      dict set in_paths $endpoint $slack
    }
    if {$worst_in eq "" || $slack < $worst_in} {
      set worst_in $slack
    }
  }
  set worst_out ""
  set out_paths {}
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -from $members -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack] {
    if {[dict exists $inside [instance_of [get_property $path endpoint]]]} {
      continue
    }
    set slack [get_property $path slack]
    lappend out_paths $slack
    if {$worst_out eq "" || $slack < $worst_out} {
      set worst_out $slack
    }
  }
  return [list $worst_in $worst_out $worst_internal [dict values $in_paths] $out_paths]
}

proc pin_slacks {inst clock_pin scene delay} {
  global clock_pin_data
  set inputs {}
  foreach pattern [dict get $clock_pin_data $clock_pin inputs] {
    lappend inputs {*}[get_pins $inst/$pattern]
  }
  set worst_in ""
  set in_paths {}
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -to $inputs -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    lappend in_paths $slack
    if {$worst_in eq "" || $slack < $worst_in} {
      set worst_in $slack
    }
  }
  set worst_out ""
  set out_paths {}
  if {[llength [dict get $clock_pin_data $clock_pin outputs]]} {
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -from [get_pins $inst/$clock_pin] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      lappend out_paths $slack
      if {$worst_out eq "" || $slack < $worst_out} {
        set worst_out $slack
      }
    }
  }
  return [list $worst_in $worst_out $in_paths $out_paths]
}

# delay cells that hold repair would add for an offset at FF beyond those it adds at zero offset: an early pin
# shortens hold out of it, a late one hold into it
proc hold_cells {in_slacks out_slacks offset} {
  global hold_margin hold_cell_delay
  set cells 0
  foreach {slacks shift} [list $out_slacks $offset $in_slacks [expr {-$offset}]] {
    foreach slack $slacks {
      set short [expr {$hold_margin - ($slack + $shift)}]
      set already [expr {$hold_margin - $slack}]
      incr cells [expr {int(ceil(max($short, 0) / $hold_cell_delay)) - int(ceil(max($already, 0) / $hold_cell_delay))}]
    }
  }
  return $cells
}

proc value {slack} {
  if {$slack eq ""} {
    return "-"
  }
  return [format %.1f $slack]
}

set out [open $layout_dir/schedule_paths[expr {$routed ? "_final" : ""}].rpt w]
if {$routed} {
  puts $out "skew schedule at zero offset, from the routed database's tree and extracted wires (ps)"
} else {
  puts $out "skew schedule at zero offset, ideal clocks and placement parasitics (ps)"
}
puts $out "setup at SS into and out of each scheduled pin or group, the offset that balances them, the written SS offset"
puts $out "and the one achieved; hold at FF into and out of it, the written and achieved FF offsets, and the hold delay"
puts $out "cells that the written and the balancing offset (at $ff_scale of it at FF) would add to those of zero offset,"
puts $out "under a $hold_margin ps margin"
puts $out ""
puts $out [format "%-44s %8s %8s %8s %8s %7s %7s %8s %8s %7s %7s %7s %9s" \
  pin setup_in setup_out internal balance ss at_ss hold_in hold_out ff at_ff cells balanced]
foreach entry $skew_schedule {
  lassign $entry group clock pattern pin_name offset_ss offset_ff
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst findITerm $pin_name] ne "NULL"} {
      lappend members [$inst getName]
    }
  }
  if {![llength $members]} {
    error "no instance of $group"
  }
  if {$pin_name eq "CLK"} {
    set cells [get_cells $members]
    lassign [group_slacks $cells slow max] setup_in setup_out internal
    lassign [group_slacks $cells fast min] hold_in hold_out hold_internal hold_in_paths hold_out_paths
    set clock_pins [lmap cell $members {get_pins [string map {\\ ""} $cell]/CLK}]
    set achieved_ss [achieved $clock_pins $clock slow]
    set achieved_ff [achieved $clock_pins $clock fast]
    set rows [list [list "$group ([llength $members] flops)" $achieved_ss $achieved_ff $setup_in $setup_out $internal \
      $hold_in $hold_out $hold_in_paths $hold_out_paths]]
  } else {
    set rows {}
    foreach inst $members {
      set name [string map {\\ ""} $inst]
      lassign [pin_slacks $name $pin_name slow max] setup_in setup_out
      lassign [pin_slacks $name $pin_name fast min] hold_in hold_out hold_in_paths hold_out_paths
      set achieved_ss [achieved [get_pins $name/$pin_name] $clock slow]
      set achieved_ff [achieved [get_pins $name/$pin_name] $clock fast]
      lappend rows [list $name/$pin_name $achieved_ss $achieved_ff $setup_in $setup_out "" $hold_in $hold_out \
        $hold_in_paths $hold_out_paths]
    }
  }
  foreach row $rows {
    lassign $row label achieved_ss achieved_ff setup_in setup_out internal hold_in hold_out hold_in_paths hold_out_paths

    # back to zero offset: a later clock adds to setup into the pin and to hold out of it
    set setup_in [shifted $setup_in [expr {-$achieved_ss}]]
    set setup_out [shifted $setup_out $achieved_ss]
    set hold_in [shifted $hold_in $achieved_ff]
    set hold_out [shifted $hold_out [expr {-$achieved_ff}]]
    set hold_in_paths [shifted $hold_in_paths $achieved_ff]
    set hold_out_paths [shifted $hold_out_paths [expr {-$achieved_ff}]]
    set balance "-"
    if {$setup_in ne "" && $setup_out ne ""} {
      set balance [format %.1f [expr {($setup_out - $setup_in) / 2.0}]]
    }
    set balance_cells "-"
    if {$balance ne "-"} {
      set balance_cells [hold_cells $hold_in_paths $hold_out_paths [expr {$ff_scale * $balance}]]
    }
    puts $out [format "%-44s %8s %8s %8s %8s %7d %7.1f %8s %8s %7d %7.1f %7d %9s" $label [value $setup_in] \
      [value $setup_out] [value $internal] $balance $offset_ss $achieved_ss [value $hold_in] [value $hold_out] \
      $offset_ff $achieved_ff [hold_cells $hold_in_paths $hold_out_paths $offset_ff] $balance_cells]
  }
}
puts $out ""
close $out
