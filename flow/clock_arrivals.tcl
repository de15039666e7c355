# rising-edge latency at a pin in one scene, midway between early and late (ps)
proc clock_latency {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising $clock arrival at [get_full_name $pin] in $scene"
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# register clock pins of each clock, macros and clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc leaf_mean {clock scene} {
  set sum 0.0
  set pins [register_clock_pins $clock]
  foreach pin $pins {
    set sum [expr {$sum + [clock_latency $pin $scene $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# group of every register and scheduled macro pin: its schedule group, a port group or plain register
proc clock_groups {} {
  global skew_schedule port_groups
  set groups [dict create]
  foreach entry $port_groups {
    lassign $entry group clock inputs outputs
    foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] {
      dict set groups [get_full_name $cell] $group
    }
    foreach cell [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat] {
      if {[get_full_name $cell] eq ""} {
        continue
      }
      dict set groups [get_full_name $cell] $group
    }
  }
  set scheduled {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach entry $skew_schedule {
      lassign $entry group clock pattern pin_name
      if {[regexp $pattern $name] && [$inst findITerm $pin_name] ne "NULL"} {
        lappend scheduled [list $name/$pin_name $group $clock]
      }
    }
  }
  return [list $groups $scheduled]
}

# one line for every register clock pin and scheduled macro pin, in every func scene
proc write_clock_arrivals {file_name} {
  lassign [clock_groups] groups scheduled
  # the database escapes brackets in names, the timer does not
  set scheduled_pins [dict create]
  foreach entry $scheduled {
    lassign $entry pin_name group clock
    dict set scheduled_pins [string map {\\ ""} $pin_name] [list $group $clock]
  }
  set out [open $file_name w]
  puts $out "scene\tclock\tgroup\tpin\tlatency_ps"
  foreach scene {slow fast} {
    foreach clock_name {core_clk link_clk apb_clk} {
      foreach pin [register_clock_pins $clock_name] {
        set pin_name [get_full_name $pin]
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $scheduled_pins $pin_name]} {
          set group [lindex [dict get $scheduled_pins $pin_name] 0]
        } elseif {[dict exists $groups $cell_name]} {
          set group [dict get $groups $cell_name]
        } else {
          set group register
        }
        puts $out [format "%s\t%s\t%s\t%s\t%.2f" $scene $clock_name $group $pin_name [clock_latency $pin $scene $clock_name]]
      }
    }
    foreach entry $scheduled {
      lassign $entry pin_name group clock_name
      if {[string match *CLK $pin_name]} {
        continue
      }
      set pin [get_pins $pin_name]
      puts $out [format "%s\t%s\t%s\t%s\t%.2f" $scene $clock_name $group $pin_name [clock_latency $pin $scene $clock_name]]
    }
  }
  close $out
}

# aims of a schedule entry by scene
proc schedule_aims {entry} {
  return [dict create slow [lindex $entry 4] fast [lindex $entry 5]]
}

# offsets from the leaf mean at both corners, and the larger miss of the aims there
proc offsets_of {pin clock aims means} {
  set offsets {}
  set worst 0.0
  foreach scene {slow fast} {
    set offset [expr {[clock_latency $pin $scene $clock] - [dict get $means $scene]}]
    lappend offsets $offset
    set worst [expr {max($worst, abs($offset - [dict get $aims $scene]))}]
  }
  return [list $worst $offsets]
}

# Delay cells go in before a pin, one at a time, while the worse corner gains. An SRAM clock pin is a heavy load, so
# a small buffer in front of it adds 25 to 65 ps and a strong one 1 to 20 ps; the strong ones give the fine steps.
# refresh updates the parasitics after each change where they are estimated.
set trim_cells {}
foreach size {x24 x16f x12f x6f x4 x2} {
  foreach flavour {SL L R} {
    lappend trim_cells BUF${size}_ASAP7_75t_$flavour
  }
}
proc trim_pin {pin clock aims means location refresh} {
  global trim_cells
  lassign [offsets_of $pin $clock $aims $means] worst offsets
  while {1} {
    set choice ""
    foreach cell $trim_cells {
      set trim [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
        -buffer_name sram_clock_trim -net_name sram_clock_trim_net]
      eval $refresh
      set trimmed [offsets_of $pin $clock $aims $means]
      remove_buffers [list $trim]
      if {[lindex $trimmed 0] < $worst && ($choice eq "" || [lindex $trimmed 0] < [lindex $choice 1])} {
        set choice [list $cell [lindex $trimmed 0]]
      }
    }
    if {$choice eq ""} {
      eval $refresh
      return $offsets
    }
    insert_buffer -buffer_cell [lindex $choice 0] -load_pins [list $pin] -location $location \
      -buffer_name sram_clock_trim -net_name sram_clock_trim_net
    eval $refresh
    lassign [offsets_of $pin $clock $aims $means] worst offsets
  }
}

# the pin's own chain of hang and trim buffers, from the pin back to its tree node, through the pin's clock gate
proc chain_of {iterm} {
  set chain {}
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [is_clock_gate $driver]} {
      set iterm [$driver findITerm CLK]
      continue
    }
    if {$driver eq "" || ![regexp {^sram_clock_(hang|trim)} [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
}

# On a routed database the flavour of each chain buffer can change without new wires, since the three flavours
# share one footprint. RVT slows down more at SS than at FF against SLVT, so flavours move the two corners'
# offsets apart, and each swap that lowers the worse corner's miss is kept.
proc trim_flavours {iterm pin clock aims means} {
  lassign [offsets_of $pin $clock $aims $means] worst offsets
  set chain [chain_of $iterm]
  while {1} {
    set choice ""
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
        continue
      }
      foreach other {R L SL} {
        if {$other eq $flavour} {
          continue
        }
        replace_cell [$inst getName] $stem$other
        set trimmed [offsets_of $pin $clock $aims $means]
        replace_cell [$inst getName] $master
        if {[lindex $trimmed 0] < $worst - 0.05 && ($choice eq "" || [lindex $trimmed 0] < [lindex $choice 2])} {
          set choice [list $inst $stem$other [lindex $trimmed 0]]
        }
      }
    }
    if {$choice eq ""} {
      return [list [llength $chain] $offsets]
    }
    replace_cell [[lindex $choice 0] getName] [lindex $choice 1]
    lassign [offsets_of $pin $clock $aims $means] worst offsets
  }
}
