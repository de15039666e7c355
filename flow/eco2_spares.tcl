# After a change that takes spares, every spare on the used list has left its group's tie nets and drives a net
# with loads, and every other spare is tied as placed. The count goes to the stage's listing in ECO_DIR.
proc check_spares_used {stage used} {
  global spare_group_cells
  set block [ord::get_db_block]
  set listing [open $::env(RELEASE_LAYOUT_DIR)/spares.txt]
  set groups {}
  foreach line [split [read $listing] "\n"] {
    if {[regexp {^(spare_g\d+)\s} $line -> group]} {
      lappend groups $group
    }
  }
  close $listing
  if {$groups eq ""} {
    error "no spare groups listed in $::env(RELEASE_LAYOUT_DIR)/spares.txt"
  }

  set faults {}
  set cells 0
  set flops 0
  set taken 0
  foreach group $groups {
    set ties [list ${group}_low ${group}_high]
    foreach {cell function} $spare_group_cells {
      set name ${group}_$cell
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name is missing"
        continue
      }
      if {![string match ${function}_ASAP7_75t_* [[$inst getMaster] getName]]} {
        lappend faults "$name is [[$inst getMaster] getName]"
      }
      incr cells
      if {[spare_is_flop $inst]} {
        incr flops
      }
      set is_used [expr {$name in $used}]
      if {$is_used} {
        incr taken
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          if {$is_used} {
            if {$net eq "NULL"} {
              lappend faults "$name/$pin is used but not connected"
            } elseif {[$net getName] in $ties} {
              lappend faults "$name/$pin is used but still on [$net getName]"
            }
          } else {
            set wanted ${group}_[spare_tie_level $cell]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
              lappend faults "$name/$pin is not on $wanted and $name is not on the used list"
            }
          }
        } elseif {[$iterm isOutputSignal] && $cell ni {tielo tiehi}} {
          if {$is_used && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
            lappend faults "$name/$pin is used but drives nothing"
          } elseif {!$is_used && $net ne "NULL"} {
            lappend faults "$name/$pin drives [$net getName] and $name is not on the used list"
          }
        }
      }
    }
  }
  foreach name $used {
    if {![regexp {^(spare_g\d+)_} $name -> group] || $group ni $groups} {
      lappend faults "$name on the used list is not a listed spare"
    }
  }
  set report [open $::env(ECO_DIR)/${stage}_spares.txt w]
  puts $report "$stage: [llength $groups] spare groups, $cells of [expr {[llength $groups] * [llength $spare_group_cells] / 2}] cells, $flops flops, $taken used, [expr {$cells - $taken}] left"
  foreach name [lsort $used] {
    puts $report "used: $name"
  }
  foreach fault $faults {
    puts $report "fault: $fault"
  }
  close $report
  if {$faults ne ""} {
    error "spare cells at $stage: [lindex $faults 0] and [expr {[llength $faults] - 1}] more, see $::env(ECO_DIR)/${stage}_spares.txt"
  }
  puts "spare cells at $stage: [llength $groups] groups, $cells cells, $flops flops, $taken used, [expr {$cells - $taken}] left"
}

# The chains traced from each scan_in port: from a net to the SI pins that it reaches, directly or through buffers
# and inverters of the chain's own repair.
proc chain_successors {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {$depth > 0 && $pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_successors $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc write_scan_chains {path} {
  set block [ord::get_db_block]
  set report [open $path w]
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while {1} {
      set next [chain_successors $net 4]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        error "chain $index branches after [llength $order] flops: [lmap inst $next {$inst getName}]"
      }
      set inst [lindex $next 0]
      if {[lsearch -exact $order $inst] >= 0} {
        error "chain $index loops at [$inst getName]"
      }
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    set domain [odb::dbStringProperty_find [lindex $order 0] scan_domain]
    puts $report "scan chain $index: [llength $order] flops on [$domain getValue]"
    puts "scan chain $index: [llength $order] flops on [$domain getValue]"
  }
  close $report
}
