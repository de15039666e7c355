source [file join [file dirname [info script]] handoff_corner.tcl]
source $flow_dir/schedule.tcl
set handoff_dir $::env(HANDOFF_DIR)
read_routed_netlist

set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc

# rising-edge latency at a clock pin, midway between early and late (ps)
proc clock_latency {pin clock} {
  if {[get_name [get_property $pin clocks]] ne $clock} {
    error "[get_full_name $pin] is not clocked by $clock alone"
  }
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# the tree's sinks: register clock pins, SRAMs and clock gates left out
proc register_clock_pins {clock} {
  global macro_masters
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

set out [open $handoff_dir/work/schedule_$corner.tsv w]
puts $out "kind\tclock\tgroup\tpins\taim_ps\tearliest_ps\tmean_ps\tlatest_ps"

# leaf mean, earliest and latest register of each clock
foreach clock {core_clk link_clk apb_clk} {
  set latencies {}
  foreach pin [register_clock_pins $clock] {
    lappend latencies [clock_latency $pin $clock]
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $out [format "clock\t%s\tregisters\t%d\t\t%.2f\t%.2f\t%.2f" $clock [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] $mean($clock) [tcl::mathfunc::max {*}$latencies]]
}

# offsets of a group's clock pins from the leaf mean
proc write_group {out group clock aim pins} {
  global mean
  if {$pins eq ""} {
    error "no clock pin found for $group"
  }
  set offsets {}
  foreach pin $pins {
    lappend offsets [expr {[clock_latency $pin $clock] - $mean($clock)}]
  }
  set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  puts $out [format "group\t%s\t%s\t%d\t%s\t%.2f\t%.2f\t%.2f" $clock $group [llength $pins] $aim \
    [tcl::mathfunc::min {*}$offsets] $average [tcl::mathfunc::max {*}$offsets]]
}

# scheduled SRAM clock pins and register groups, by the flow's own patterns
foreach entry $skew_schedule {
  lassign $entry group clock pattern pin_name aim_ss aim_ff
  set pins {}
  foreach cell [get_cells *] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "name == $pin_name"]
    }
  }
  write_group $out $group $clock [set aim_$corner] $pins
}

# registers on the port paths, which stay at the leaf mean
foreach entry $port_groups {
  lassign $entry group clock inputs outputs
  set cells [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat]
  lappend cells {*}[get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat]
  set pins {}
  foreach pin [register_clock_pins $clock] {
    set registers([get_full_name [get_cells -of_objects $pin]]) $pin
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[info exists registers($name)] && ![info exists taken($name)]} {
      lappend pins $registers($name)
      set taken($name) 1
    }
  }
  write_group $out $group $clock 0 $pins
  array unset registers
  array unset taken
}
close $out
