source [file join [file dirname [info script]] spare_cells.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one group for about every 1,000 standard cells at insertion
set standard_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr standard_cells
  }
}
set group_count [expr {max(1, round($standard_cells / 1000.0))}]

set group_width 0
foreach {cell function} $spare_group_cells {
  set master [$db findMaster ${function}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no master ${function}_ASAP7_75t_R"
  }
  incr group_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_row_y [$core yMin]

# keep-outs: every macro with its halo, and the port register columns, which end at the window table's west edge and
# at the outbound FIFO column's east halo
set keepouts {}
set column_west ""
set column_east ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [list 0 0 0 0]
  if {$halo ne "NULL"} {
    set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margin left bottom right top
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  switch [$master getName] {
    fakeram7_128x64 {
      set column_west [$box xMin]
    }
    fakeregfile_64x64 {
      set column_east [expr {$column_east eq "" ? [$box xMax] + $right : max($column_east, [$box xMax] + $right)}]
    }
  }
}
if {$column_west eq "" || $column_east eq ""} {
  error "the window table or the outbound FIFO column was not found"
}
lappend keepouts [list [$core xMin] [$core yMin] $column_west [$core yMax]]
lappend keepouts [list $column_east [$core yMin] [$core xMax] [$core yMax]]

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc in_keepout {box} {
  foreach keepout $::keepouts {
    if {[overlaps $box $keepout]} {
      return 1
    }
  }
  return 0
}

# fixed cells of each row (taps), by the row's bottom edge
set fixed_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] $row
}
set taken {}

# A group takes a free stretch of a row on the site grid, away from taps, keep-outs and the groups placed so far: the
# first at or after x going east, or at or before it going west.
proc free_stretch {row x direction} {
  global group_width fixed_by_row taken
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set y [$box yMin]
  set x [expr {[$box xMin] + int(round(double($x - [$box xMin]) / $site_width)) * $site_width}]
  set blockers [concat $taken $::keepouts]
  if {[dict exists $fixed_by_row $y]} {
    lappend blockers {*}[dict get $fixed_by_row $y]
  }
  while {$x >= [$box xMin] && $x + $group_width <= [$box xMax]} {
    set stretch [list $x $y [expr {$x + $group_width}] [expr {$y + [$box dy]}]]
    set blocker ""
    foreach other $blockers {
      if {[overlaps $stretch $other]} {
        set blocker $other
        break
      }
    }
    if {$blocker eq ""} {
      return $stretch
    }
    if {$direction eq "east"} {
      set x [expr {[$box xMin] + int(ceil(double([lindex $blocker 2] - [$box xMin]) / $site_width)) * $site_width}]
    } else {
      set edge [expr {[lindex $blocker 0] - $group_width}]
      set x [expr {[$box xMin] + int(floor(double($edge - [$box xMin]) / $site_width)) * $site_width}]
    }
  }
  return ""
}

# the free stretch nearest to a point, by the sum of its x and y distances
proc place_near {x y} {
  global rows_by_y row_height group_width
  set x [expr {$x - $group_width / 2}]
  set home [expr {int(floor(double($y - $::first_row_y) / $row_height))}]
  set best ""
  set best_cost ""
  for {set step 0} {$step < 200} {incr step} {
    if {$best_cost ne "" && ($step - 1) * $row_height > $best_cost} {
      break
    }
    foreach offset [lsort -unique [list $step [expr {-$step}]]] {
      set row_y [expr {$::first_row_y + ($home + $offset) * $row_height}]
      if {![dict exists $rows_by_y $row_y]} {
        continue
      }
      foreach row [dict get $rows_by_y $row_y] {
        foreach direction {east west} {
          set stretch [free_stretch $row $x $direction]
          if {$stretch eq ""} {
            continue
          }
          set cost [expr {abs([lindex $stretch 0] - $x) + abs([lindex $stretch 1] - $y)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best [list {*}$stretch $row]
            set best_cost $cost
          }
        }
      }
    }
  }
  if {$best ne ""} {
    lappend ::taken [list [expr {[lindex $best 0] - $group_width}] [lindex $best 1] \
      [expr {[lindex $best 2] + $group_width}] [lindex $best 3]]
  }
  return $best
}

# denser around the register file, the scoreboard, the splitter and the ingress skid and beat-pairing registers, two
# groups each at the centre of its cells outside the port columns
set dense_units {u_regs u_scoreboard u_splitter u_ingress}
set dense_points {}
foreach unit $dense_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $unit.* [$inst getName]] && ![string match "$unit/*" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $column_west || [$box xMax] > $column_east} {
      continue
    }
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no placed cells of $unit"
  }
  set centre_x [expr {round($sum_x / $count)}]
  set centre_y [expr {round($sum_y / $count)}]
  set apart [expr {round(4.0 * $dbu)}]
  lappend dense_points [list $unit [expr {$centre_x - $group_width / 2 - $apart}] $centre_y]
  lappend dense_points [list $unit [expr {$centre_x + $group_width / 2 + $apart}] $centre_y]
}

# the rest on a regular grid over the standard-cell area: of the grids whose points clear the keep-outs in enough
# places, the squarest of those with at most three points to spare, else the one with the fewest points
set grid_count [expr {$group_count - [llength $dense_points]}]
set area_width [expr {$column_east - $column_west}]
set area_height [expr {[$core yMax] - [$core yMin]}]
set best_grid ""
for {set rows 2} {$rows <= 24} {incr rows} {
  for {set columns 2} {$columns <= 32} {incr columns} {
    set pitch_x [expr {$area_width / $columns}]
    set pitch_y [expr {$area_height / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$column_west + round(($column + 0.5) * $pitch_x)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * $pitch_y)}]
        set footprint [list [expr {$x - $group_width / 2}] [expr {$y - $row_height}] [expr {$x + $group_width / 2}] \
          [expr {$y + $row_height}]]
        if {![in_keepout $footprint]} {
          lappend points [list grid $x $y]
        }
      }
    }
    if {[llength $points] < $grid_count} {
      continue
    }
    set squareness [expr {abs(log(double($pitch_x) / $pitch_y))}]
    set excess [expr {max(0, [llength $points] - $grid_count - 3)}]
    if {$best_grid eq "" || $excess < [lindex $best_grid 3] \
      || ($excess == [lindex $best_grid 3] && $squareness < [lindex $best_grid 1])} {
      set best_grid [list [list $columns $rows $pitch_x $pitch_y] $squareness $points $excess]
    }
  }
}
if {$best_grid eq ""} {
  error "no grid gives $grid_count spare places"
}
lassign [lindex $best_grid 0] columns rows pitch_x pitch_y
set grid_points [lindex $best_grid 2]
puts [format "spare grid %d x %d at %.2f x %.2f um: %d grid points and %d dense points for %d standard cells" \
  $columns $rows [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}] [llength $grid_points] \
  [llength $dense_points] $standard_cells]

# places, then names in order of rows from the south and of x within a row
set placed {}
foreach point [concat $dense_points $grid_points] {
  lassign $point reason x y
  set found [place_near $x $y]
  if {$found eq ""} {
    error "no free row stretch near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) for a spare group"
  }
  lassign $found left bottom right top row
  lappend placed [list $bottom $left $reason [$row getOrient]]
}
set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]

set listing [open $layout_dir/spares.txt w]
puts $listing [format "%-10s %9s %9s  %s" group x_um y_um placed_by]
set index 0
foreach entry $placed {
  lassign $entry y x reason orientation
  set group [format spare_g%02d $index]
  incr index
  set low [odb::dbNet_create $block ${group}_low]
  set high [odb::dbNet_create $block ${group}_high]
  set cell_x $x
  foreach {cell function} $spare_group_cells {
    set master [$db findMaster ${function}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master ${group}_$cell]
    $inst setOrient $orientation
    $inst setLocation $cell_x $y
    $inst setPlacementStatus FIRM
    incr cell_x [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$cell eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {$cell eq "tiehi" && [$iterm isOutputSignal]} {
        $iterm connect $high
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {[spare_tie_level $cell] eq "high" ? $high : $low}]
      }
    }
  }
  puts $listing [format "%-10s %9.3f %9.3f  %s" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $reason]
}
close $listing
global_connect
protect_spares
check_spares insertion
