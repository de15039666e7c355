set flow_dir [file dirname [info script]]
set layout_dir $::env(LAYOUT_DIR)
set start_dir $::env(ECO_START)
set prefix $::env(ECO_PREFIX)
source $flow_dir/libraries.tcl
source $flow_dir/scenes.tcl
read_db $start_dir/final.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
source $flow_dir/schedule.tcl
source $flow_dir/clock_arrivals.tcl
source $flow_dir/timing_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

# Cells whose outputs reach no live load are left in place, unloaded, since the placement is frozen. They serve as
# spare gates for a later change.
proc dead_cells {} {
  set dead [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[dict exists $dead [$inst getName]] || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      set outputs 0
      set live 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[$net getBTermCount] > 0} {
          set live 1
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $dead [[$load getInst] getName]]} {
            set live 1
          }
        }
      }
      if {$outputs > 0 && !$live} {
        dict set dead [$inst getName] 1
        set changed 1
      }
    }
  }
  return $dead
}

# start cells and their places, which the change keeps
set start_status [dict create]
set start_nets [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set dead_before [dead_cells]

# the router records the start's guides, so that only changed nets are routed again
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nets of the change: an old net by name, or a new one under the change's prefix
set touched [dict create]
set tie_index 0
proc patch_net {reference} {
  global block prefix touched
  if {[dict exists $reference old]} {
    set name [dict get $reference old]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the start layout has no net $name"
    }
  } else {
    set name ${prefix}_[string trim [dict get $reference new] _]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  }
  dict set touched [$net getName] 1
  return $net
}

# a constant input gets a tie cell of its own beside its gate
proc connect_input {inst pin reference} {
  global block db prefix tie_index touched
  if {[dict exists $reference constant]} {
    set master [$db findMaster [expr {[dict get $reference constant] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
    set tie [odb::dbInst_create $block $master ${prefix}_tie_$tie_index]
    set net [odb::dbNet_create $block ${prefix}_tie_${tie_index}_net]
    incr tie_index
    [$tie findITerm [expr {[dict get $reference constant] ? "H" : "L"}]] connect $net
    dict set touched [$net getName] 1
  } else {
    set net [patch_net $reference]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# new gates of the changed cones
set added {}
dict for {name cell} [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master ${prefix}_[string trim $name _]]
  dict for {pin reference} [dict get $cell inputs] {
    connect_input $inst $pin $reference
  }
  dict for {pin net_name} [dict get $cell outputs] {
    [$inst findITerm $pin] connect [patch_net [dict create new $net_name]]
  }
  lappend added $inst
}

# New registers keep their RTL names and become scan flops, as the flow's swap makes them.
set new_registers {}
foreach register [dict get $patch new_registers] {
  if {![regexp {^DFFHQN(x[123])_(ASAP7_75t_\w+)$} [dict get $register master] -> drive flavour]} {
    error "no scan twin for [dict get $register master]"
  }
  # the database keeps bit indices of flattened names escaped, as in the start's own registers
  set name [string map {[ \\[ ] \\]} [dict get $register name]]
  set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_$flavour] $name]
  dict for {pin reference} [dict get $register inputs] {
    if {$pin ne "CLK"} {
      connect_input $inst $pin $reference
    }
  }
  dict for {pin net_name} [dict get $register outputs] {
    [$inst findITerm $pin] connect [patch_net [dict create new $net_name]]
  }
  lappend added $inst
  lappend new_registers [list $inst [dict get $register clock_peers]]
}

# changed endpoints take their new cones; the old driver keeps its other loads
set endpoints {}
foreach entry [dict get $patch reconnect] {
  if {[dict exists $entry port]} {
    error "output port [dict get $entry port] changed, which the change must not do"
  }
  set inst [$block findInst [dict get $entry instance]]
  if {$inst eq "NULL"} {
    error "the start layout has no [dict get $entry instance]"
  }
  set iterm [$inst findITerm [dict get $entry pin]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  $iterm disconnect
  $iterm connect [patch_net [dict get $entry net]]
  lappend endpoints $iterm
}
puts "eco: [llength $added] cells added, [llength $endpoints] endpoints reconnected, [dict size $touched] nets touched"
set spare_cells {}
foreach name [dict keys [dead_cells]] {
  if {[dict exists $start_status $name] && ![dict exists $dead_before $name]} {
    lappend spare_cells $name
  }
}
puts "eco: [llength $spare_cells] start cells no longer reach a load and stay as spares"

# first place of each new cell: the mean of the placed pins that it connects to, twice over for chains of new cells
proc net_point {net skip} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || ![$inst isPlaced]} {
      continue
    }
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set targets [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set point [net_point $net $inst]
      if {$point ne {}} {
        lappend points $point
      }
    }
    if {$points eq {}} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set targets [$inst getName] [list $x $y]
  }
}
foreach inst $added {
  if {![dict exists $targets [$inst getName]]} {
    error "no place found for [$inst getName]"
  }
}

# Fill gives way around each new cell and each reconnected pin, and every start cell is locked while the new ones
# are legalized near their first places.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] origin_x origin_y
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    dict set fillers [expr {($y - $origin_y) / $row_height}],[expr {($x - $origin_x) / $site_width}] $inst
  }
}
set windows [dict values $targets]
foreach iterm $endpoints {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    lappend windows [list $x $y]
  }
}
set half_sites [expr {round(2.0 * $dbu / $site_width)}]
set half_rows 4
set removed_fill 0
proc clear_fill_around {points} {
  global fillers origin_x origin_y row_height site_width half_sites half_rows removed_fill
  foreach point $points {
    lassign $point x y
    set centre_row [expr {($y - $origin_y) / $row_height}]
    set centre_site [expr {($x - $origin_x) / $site_width}]
    for {set r [expr {$centre_row - $half_rows}]} {$r <= $centre_row + $half_rows} {incr r} {
      for {set c [expr {$centre_site - $half_sites}]} {$c <= $centre_site + $half_sites} {incr c} {
        if {[dict exists $fillers $r,$c]} {
          odb::dbInst_destroy [dict get $fillers $r,$c]
          dict unset fillers $r,$c
          incr removed_fill
        }
      }
    }
  }
}
clear_fill_around $windows
puts "eco: $removed_fill fill cells removed around [llength $windows] places"

proc lock_start {} {
  global start_status block
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

proc release_start {} {
  global start_status block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}

set start_places [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}
lock_start
detailed_placement
release_start

# An old net that the change reads may be the root of a buffer tree. Each new input takes the copy of its signal
# whose driver is nearest, so that the root's load and the critical paths through it stay as they were.
proc buffered_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend copies $output
        lappend queue $output
      } elseif {[regexp {^INV} $master]} {
        # an inverter pair is a copy too
        foreach second [$output getITerms] {
          set pair [$second getInst]
          if {[$second isInputSignal] && [regexp {^INV} [[$pair getMaster] getName]]} {
            set paired [[$pair findITerm Y] getNet]
            if {$paired ne "NULL"} {
              lappend copies $paired
              lappend queue $paired
            }
          }
        }
      }
    }
  }
  return $copies
}

# Each input of a patch cell must still read its intended net, or a copy of it behind buffers.
proc check_patch_pins {step} {
  global block patch prefix
  set wrong {}
  set merged 0
  dict for {name cell} [dict get $patch cells] {
    set inst [$block findInst ${prefix}_[string trim $name _]]
    if {$inst eq "NULL"} {
      continue
    }
    dict for {pin reference} [dict get $cell inputs] {
      if {[dict exists $reference constant]} {
        continue
      }
      if {[dict exists $reference old]} {
        set intended [$block findNet [dict get $reference old]]
      } else {
        set intended [$block findNet ${prefix}_[string trim [dict get $reference new] _]]
      }
      set actual [[$inst findITerm $pin] getNet]
      if {$actual eq "NULL"} {
        lappend wrong "[$inst getName]/$pin has no net"
        continue
      }
      # a new buffer that repair took out leaves its net's loads on its input's net
      if {$intended eq "NULL"} {
        incr merged
        continue
      }
      if {$actual ni [buffered_copies $intended]} {
        lappend wrong "[$inst getName]/$pin on [$actual getName], not [$intended getName]"
      }
    }
  }
  if {[llength $wrong]} {
    error "$step left [llength $wrong] inputs of the patch on other nets: [join [lrange $wrong 0 4] {; }]"
  }
  puts "eco: after $step every input of the patch reads its net or a buffered copy, $merged on nets of removed buffers"
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

set moved_inputs 0
foreach inst $added {
  set place [centre $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $start_nets [$net getName]] ||
        [$net getSigType] eq "CLOCK"} {
      continue
    }
    set best $net
    set best_gap [distance $place [driver_point $net]]
    foreach copy [lrange [buffered_copies $net] 1 end] {
      set point [driver_point $copy]
      if {$point ne {} && [distance $place $point] < $best_gap} {
        set best $copy
        set best_gap [distance $place $point]
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set touched [$best getName] 1
      incr moved_inputs
    }
  }
}
puts "eco: $moved_inputs inputs of new cells moved to a nearer buffered copy of their net"
check_patch_pins "placement"

# New registers hang on the clock net of the nearest register of their clock, and join that register's scan chain
# right after it, on its scan enable.
# next scan input of a chain, behind the buffers and inverters of repair and of the ports
proc chain_next {net skip} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $skip || ![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return ""
}

foreach entry $new_registers {
  lassign $entry inst peers
  set place [centre $inst]
  set nearest ""
  set best 0
  foreach name $peers {
    set peer [$block findInst $name]
    if {$peer eq "NULL" || [$peer findITerm SI] eq "NULL"} {
      continue
    }
    set gap [distance $place [centre $peer]]
    if {$nearest eq "" || $gap < $best} {
      set nearest $peer
      set best $gap
    }
  }
  if {$nearest eq ""} {
    error "no scan flop of the clock of [$inst getName] found"
  }
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  set next [chain_next [[$nearest findITerm QN] getNet] $inst]
  if {$next eq ""} {
    error "no chain after [$nearest getName]"
  }
  set chain_net [$next getNet]
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $chain_net
  odb::dbStringProperty_create $inst scan_domain [[odb::dbStringProperty_find $nearest scan_domain] getValue]
  dict set touched [$chain_net getName] 1
  dict set touched [[[$inst findITerm QN] getNet] getName] 1
  puts [format "eco: %s on %s and scan chain after %s, %.1f um away" [$inst getName] \
    [[[$inst findITerm CLK] getNet] getName] [$nearest getName] [expr {double($best) / $dbu}]]
}

# chain lengths as the scan shift check reads them
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domain ""
  while {1} {
    set next [chain_next $net ""]
    if {$next eq ""} {
      set loads [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]}]
      error "scan chain $index is broken after $length flops, at net [$net getName] with [join $loads {, }]"
    }
    set inst [$next getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      break
    }
    incr length
    if {$domain eq ""} {
      set domain [[odb::dbStringProperty_find $inst scan_domain] getValue]
    }
    set net [[$inst findITerm QN] getNet]
  }
  puts "scan chain $index: $length flops on $domain"
}

proc check_start_places {step} {
  global block start_places
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [$inst getLocation] ne [dict get $start_places $name]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "$step moved [llength $moved] start cells, first [lindex $moved 0]"
  }
}

check_start_places "placement of the new cells"

# Timing of the new paths on placement estimates. Start cells and the nets that the change did not touch are held,
# so repair can only size the new cells and buffer the touched nets. Hold buffers are RVT and LVT, as in routing.
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch] && ![[$inst getMaster] isFiller]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_nets $name] && ![dict exists $touched $name] && ![$net isDoNotTouch] &&
      [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
write_timing_report $layout_dir/eco_placed_timing.rpt "change placed, estimated parasitics"
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
# Repair keeps every cell where it stands and swaps no pins: a pin swap in a first run took an AO332's B1 for its
# C1, which sign-off's equivalence check failed.
repair_design -slew_margin 5
check_patch_pins "repair_design"
use_flavours {R L}
repair_timing -hold -hold_margin 3 -skip_pin_swap -skip_cell_moves -skip_placing_again
check_patch_pins "hold repair"
use_flavours {R L SL}
# Paths that the change slowed are brought back to the start's margin, which its slowest path kept.
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_placing_again
check_patch_pins "setup repair"
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Repair may also replace or remove cells of the patch, so both lists are taken again from the database.
set added {}
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] || [[$inst getMaster] isFiller]} {
    continue
  }
  if {[dict exists $before_repair $name]} {
    lappend added $inst
  } else {
    lappend repair_cells $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
puts "eco: repair added [llength $repair_cells] cells"

# The repair's own legalizer shifts neighbours to seat its buffers, even with cell moves off. Every start cell goes
# back to its place, and the new cells are legalized into the space cleared around them.
set returned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [$inst getLocation] ne [dict get $start_places $name]} {
    $inst setLocation {*}[dict get $start_places $name]
    incr returned
  }
}
puts "eco: $returned start cells shifted by repair put back"
clear_fill_around [lmap inst $repair_cells {centre $inst}]
lock_start
detailed_placement
release_start
check_start_places "repair and its placement"

# the touched nets lose their wires and are routed again, the rest keep theirs
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt
detailed_route -output_drc $layout_dir/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fill again, with the rows' own flavours, where it gave way
set fill_masters {}
foreach flavour {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
check_placement -verbose
global_connect
detailed_route -check_only -output_drc $layout_dir/final_drc.rpt

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

# the same parasitics for both corners, as in the flow's last stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $layout_dir/final_$corner.spef
}
read_spef $layout_dir/final_slow.spef
write_timing_report $layout_dir/final_timing.rpt "change routed, extracted parasitics"
write_clock_arrivals $layout_dir/final_arrivals.tsv
set hold_list [open $start_dir/route_hold_cells.txt]
set hold_cells [split [string trim [read $hold_list]] "\n"]
close $hold_list
foreach inst $repair_cells {
  lappend hold_cells [$inst getName]
}
set hold_list [open $layout_dir/route_hold_cells.txt w]
puts $hold_list [join $hold_cells "\n"]
close $hold_list
write_cell_report $layout_dir/final_cells.rpt $hold_cells
write_unconstrained $layout_dir/final_unconstrained.rpt

set summary [open $layout_dir/eco_summary.txt w]
puts $summary "cells added [expr {[llength $added] + [llength $repair_cells]}]"
puts $summary "gates, registers and tie cells of the patch after repair [llength $added]"
puts $summary "tie cells $tie_index"
puts $summary "repair cells [llength $repair_cells]"
puts $summary "endpoints reconnected [llength $endpoints]"
puts $summary "start cells left unloaded [llength $spare_cells]"
puts $summary "fill cells removed $removed_fill"
puts $summary "nets routed again $rerouted"
close $summary
set spares [open $layout_dir/eco_spare_cells.txt w]
puts $spares [join [lsort $spare_cells] "\n"]
close $spares
set listing [open $layout_dir/eco_added_cells.txt w]
foreach inst [concat $added $repair_cells] {
  puts $listing [$inst getName]
}
close $listing
