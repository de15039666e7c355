set flow_dir [file dirname [info script]]
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/scenes.tcl
read_db $layout_dir/place.odb
source $flow_dir/modes.tcl
source $platform/setRC.tcl
# Sizing and setup repair may use every flavour, so cells with slack go to RVT for leakage and the short paths
# to SLVT.
use_flavours {R L SL}
set_routing_layers -signal M2-M7 -clock M5-M7
source $flow_dir/schedule.tcl
source $flow_dir/clock_arrivals.tcl
source $flow_dir/timing_report.tcl
source $flow_dir/spare_cells.tcl
protect_spares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um, the stack from M5 up at 12 to 19.
set_wire_rc -clock -layer M5

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [centre [$iterm getInst]]
}

# Each clock gate is a node of its tree: a register bank's gate stands at the centre of its registers, and an SRAM
# gate beside its macro's clock pin, so that the gated net is short and the tree reaches the gate instead.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_point $iterm]
    }
  }
  if {![llength $loads]} {
    error "clock gate [$inst getName] drives nothing"
  }
  set x [expr {([tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]]) / [llength $loads]}]
  set y [expr {([tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]]) / [llength $loads]}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr gates_moved
}
detailed_placement
puts "clock gates: $gates_moved placed at the centre of their loads"

# SRAM clock pins come off the tree builder, which would balance them as macros, and are hung on the register
# tree below. A pin behind its own clock gate comes off with the gate, whose clock input is hung in its place, and
# the pin's arrival is still the one measured.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [is_clock_gate [$other getInst]]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq ""} {
      lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] ""]
      $iterm disconnect
    } else {
      lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName]]
      [$gate findITerm CLK] disconnect
    }
  }
}

# one buffered tree per clock pin, double-spaced on its upper levels
clock_tree_synthesis -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL -no_inverters -apply_ndr full -max_skew 50
estimate_parasitics -placement

# place of a driver: an instance pin or the clock port
proc point_of {driver} {
  if {[string match *dbBTerm $driver]} {
    set box [$driver getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [pin_point $driver]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ungated nets of a tree from its port through buffers: net, driver (pin or port), register loads
proc tree_nets {clock_port} {
  set port [[ord::get_db_block] findBTerm $clock_port]
  set found {}
  set queue [list [list [$port getNet] $port]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $output]
        }
      } elseif {[$master isSequential] && ![is_clock_gate $inst]} {
        lappend registers $iterm
      }
    }
    lappend found [list $net $driver $registers]
  }
  return $found
}

proc net_latency {driver clock scene} {
  if {[string match *dbBTerm $driver]} {
    return [clock_latency [get_ports [$driver getName]] $scene $clock]
  }
  return [clock_latency [get_pins [[$driver getInst] getName]/Y] $scene $clock]
}

# hang a pin on a net behind a buffer of its own at the net's driver, repeaters at most a spacing apart
proc hang {iterm net driver chain_buffer spacing} {
  global hang_index dbu
  set block [ord::get_db_block]
  set start [point_of $driver]
  set end [pin_point $iterm]
  set count [expr {max(1, int(ceil([distance $start $end] / ($spacing * $dbu))))}]
  set buffers {}
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_buffer] sram_clock_hang_$hang_index]
    set share [expr {double($step) / $count}]
    $buffer setLocation {*}[lmap a $start b $end {expr {round($a + $share * ($b - $a))}}]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block sram_clock_hang_${hang_index}_net]
    $buffer_net setSigType CLOCK
    incr hang_index
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    set net $buffer_net
    lappend buffers $buffer
  }
  $iterm connect $net
  return $buffers
}

proc unhang {iterm buffers} {
  $iterm disconnect
  foreach buffer $buffers {
    set buffer_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }
}

# Every pin hangs behind buffers of its own on a tree node ahead of its aim, so that the node's other loads keep
# their time: an early pin on a node well ahead of the leaf mean, a pin at the mean on a leaf net. The nearest nodes
# of a few bands of latency are tried with repeaters of each flavour and two spacings, and the best is trimmed with
# delay cells while the worse corner gains. An offset of one flavour shrinks at FF with the tree's delay, while RVT
# cells on an SLVT tree slow down more at SS, so the choice of flavour sets the FF offset against the SS one.
set chain_buffers {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set chain_spacings {40 60}

# Routing moves the chains of early pins by up to 10 ps either way, and the trims after routing can only make a pin
# later (delay cells, then slower flavours of its chain buffers), so early pins aim 8 ps earlier at SS and 5 at FF.
set route_allowance {slow -8 fast -5}
set trials 2
set hang_index 0

# Early pins start from a root of their own beside the tree's, since each chain on the port net itself would load
# the pin's driver and make the whole tree later.
foreach clock [lsort -unique [lmap entry $skew_schedule {lindex $entry 1}]] {
  set early 0
  foreach entry $skew_schedule {
    if {[lindex $entry 1] eq $clock && [lindex $entry 4] < 0} {
      set early 1
    }
  }
  if {!$early} {
    continue
  }
  set port [$block findBTerm $clock]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] sram_clock_root_$clock]
  $root setLocation {*}[point_of $port]
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block sram_clock_root_${clock}_net]
  $root_net setSigType CLOCK
  [$root findITerm A] connect [$port getNet]
  [$root findITerm Y] connect $root_net
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $skew_schedule {
  lassign $entry group clock pattern pin_name offset
  set schedule_aims [schedule_aims $entry]
  if {![info exists nets($clock)]} {
    set nets($clock) [tree_nets $clock]
  }
  foreach pin_entry $sram_clock_pins {
    lassign $pin_entry inst_name sram_pin gate_name
    if {$sram_pin ne $pin_name || ![regexp $pattern $inst_name]} {
      continue
    }
    set macro_iterm [[$block findInst $inst_name] findITerm $sram_pin]
    if {$gate_name eq ""} {
      set iterm $macro_iterm
    } else {
      set iterm [[$block findInst $gate_name] findITerm CLK]
    }
    set point [pin_point $iterm]
    set means [dict create]
    foreach scene {slow fast} {
      dict set means $clock $scene [leaf_mean $clock $scene]
    }
    set aims $schedule_aims
    if {$offset < 0} {
      dict for {scene allowance} $route_allowance {
        dict set aims $scene [expr {[dict get $schedule_aims $scene] + $allowance}]
      }
    }
    set target [expr {[dict get $means $clock slow] + [dict get $aims slow]}]

    # The nearest nodes in each band of latency ahead of the aim. A pin behind its clock gate takes nodes up to the
    # gate's own delay of about 40 ps further ahead.
    set most_lead [expr {$gate_name eq "" ? 75 : 115}]
    set bands {}
    foreach node $nets($clock) {
      lassign $node net driver registers
      if {[string match *dbBTerm $driver]} {
        continue
      }
      set lead [expr {$target - [net_latency $driver $clock slow]}]
      if {$lead < 15 || ($offset == 0 && $lead > $most_lead)} {
        continue
      }
      dict lappend bands [expr {min(int($lead / 30), 4)}] [list [distance $point [point_of $driver]] $net $driver]
    }
    set candidates {}
    foreach band [dict keys $bands] {
      lappend candidates {*}[lrange [lsort -real -index 0 [dict get $bands $band]] 0 [expr {$trials - 1}]]
    }
    if {![llength $candidates]} {
      error "no tree node for $inst_name/$sram_pin at $offset ps"
    }
    set pin [get_pins $inst_name/$sram_pin]
    set best ""
    foreach candidate $candidates {
      lassign $candidate length net driver
      foreach chain_buffer $chain_buffers {
        foreach spacing $chain_spacings {
          set buffers [hang $iterm $net $driver $chain_buffer $spacing]
          estimate_parasitics -placement
          lassign [offsets_of $pin $clock $aims [dict get $means $clock]] worst offsets
          unhang $iterm $buffers
          puts [format "skew schedule trial: %s on %s through %s every %d um, at %.1f and %.1f ps" \
            $inst_name/$sram_pin [$net getName] $chain_buffer $spacing {*}$offsets]
          if {$best eq "" || $worst < [lindex $best 0]} {
            set best [list $worst $net $driver $chain_buffer $spacing]
          }
        }
      }
    }
    lassign $best worst net driver chain_buffer spacing
    hang $iterm $net $driver $chain_buffer $spacing
    estimate_parasitics -placement
    lassign [offsets_of $pin $clock $aims [dict get $means $clock]] worst offsets

    set location [lmap value [pin_point $macro_iterm] {expr {double($value) / $dbu}}]
    set offsets [trim_pin $pin $clock $aims [dict get $means $clock] $location {estimate_parasitics -placement}]
    puts [format "skew schedule: %s on %s through %s every %d um, aim %d and %d ps (%d and %d before routing), at %.1f and %.1f ps (SS, FF)" \
      $inst_name/$sram_pin [$net getName] $chain_buffer $spacing {*}[dict values $schedule_aims] \
      [dict get $aims slow] [dict get $aims fast] {*}$offsets]
  }
}
detailed_placement
global_connect
estimate_parasitics -placement
write_clock_arrivals $layout_dir/cts_tree_arrivals.tsv

# port budgets follow the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
repair_timing -setup -setup_margin 5

# Case analysis hides the test controls' nets from the timer, so it is lifted for the slew repair, as in placement.
set test_controls [get_ports {scan_en scan_mode scan_in*}]
unset_case_analysis $test_controls
repair_design -slew_margin 10
set_case_analysis 0 $test_controls

# Hold is repaired in both modes at both corners; FF binds, and shift adds the chains' own paths. The margin covers
# what routing moves, mostly the clock arrivals once the trunks are wired.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# hold buffers in RVT and LVT, which give the most delay for their area and leak least
use_flavours {R L}
repair_timing -hold -hold_margin 10
use_flavours {R L SL}
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set hold_list [open $layout_dir/cts_hold_cells.txt w]
puts $hold_list [join $hold_cells "\n"]
close $hold_list
check_spares cts
write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def
write_verilog $layout_dir/cts.v
write_timing_report $layout_dir/cts_timing.rpt "clock tree, placement parasitics"
write_cell_report $layout_dir/cts_cells.rpt $hold_cells
write_clock_arrivals $layout_dir/cts_arrivals.tsv
write_unconstrained $layout_dir/cts_unconstrained.rpt
