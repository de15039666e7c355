# one spare group, in the order in which its cells abut in a row
set spare_group_cells {
  inv0 INVx2 inv1 INVx2 inv2 INVx2 inv3 INVx2
  buf0 BUFx2 buf1 BUFx2
  nand0 NAND2x1 nand1 NAND2x1
  nor0 NOR2x1 nor1 NOR2x1
  aoi0 AOI22x1 oai0 OAI22x1 xor0 XOR2x2
  tielo TIELOx1 flop0 SDFHx1 flop1 SDFHx1 tiehi TIEHIx1
}
set spare_pattern {spare_g[0-9]*}

# NAND and AOI inputs high, every other input low, so that each output rests at a known level
proc spare_tie_level {cell} {
  if {[regexp {^(nand|aoi)} $cell]} {
    return high
  }
  return low
}

proc spare_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Repair, buffer removal and resizing keep the spare gates and their tie nets. The flops stay free, because the tree
# builder stops at a flop it may not touch.
proc protect_spares {} {
  set block [ord::get_db_block]
  foreach inst [spare_insts] {
    if {![spare_is_flop $inst]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match $::spare_pattern [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Every spare written at placement must still be there, with its master's function and every input on its own group's
# tie net. The count goes to the stage's listing, and a missing or rewired spare ends the stage.
proc check_spares {stage} {
  global spare_group_cells
  set layout_dir $::env(LAYOUT_DIR)
  set block [ord::get_db_block]
  set listing [open $layout_dir/spares.txt]
  set groups {}
  foreach line [split [read $listing] "\n"] {
    if {[regexp {^(spare_g\d+)\s} $line -> group]} {
      lappend groups $group
    }
  }
  close $listing
  if {$groups eq ""} {
    error "no spare groups listed in $layout_dir/spares.txt"
  }

  set faults {}
  set cells 0
  set flops 0
  foreach group $groups {
    foreach {cell function} $spare_group_cells {
      set inst [$block findInst ${group}_$cell]
      if {$inst eq "NULL"} {
        lappend faults "${group}_$cell is missing"
        continue
      }
      if {![string match ${function}_ASAP7_75t_* [[$inst getMaster] getName]]} {
        lappend faults "${group}_$cell is [[$inst getMaster] getName]"
      }
      incr cells
      if {[spare_is_flop $inst]} {
        incr flops
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          set wanted ${group}_[spare_tie_level $cell]
          if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend faults "${group}_$cell/[[$iterm getMTerm] getName] is not on $wanted"
          }
        } elseif {[$iterm isOutputSignal] && $cell ni {tielo tiehi} && $net ne "NULL"} {
          lappend faults "${group}_$cell/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
  }
  set report [open $layout_dir/${stage}_spares.txt w]
  puts $report "$stage: [llength $groups] spare groups, $cells of [expr {[llength $groups] * [llength $spare_group_cells] / 2}] cells, $flops flops"
  foreach fault $faults {
    puts $report "fault: $fault"
  }
  close $report
  if {$faults ne ""} {
    error "spare cells changed at $stage: [lindex $faults 0] and [expr {[llength $faults] - 1}] more, see $layout_dir/${stage}_spares.txt"
  }
  puts "spare cells at $stage: [llength $groups] groups, $cells cells, $flops flops"
}

# an unused spare flop: a spare by name whose clock pin is on a net that a tie-low cell drives
proc unused_spare_flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match $::spare_pattern $name] || ![spare_is_flop $inst]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
