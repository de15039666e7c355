set flow_dir [file dirname [info script]]
set layout_dir [file normalize $::env(LAYOUT_DIR)]
source $flow_dir/libraries.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $layout_dir/final.def

# the cells that the change added, marked over the whole block and in a close view of their area
set listing [open $layout_dir/eco_added_cells.txt]
set names [split [string trim [read $listing]] "\n"]
close $listing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "added cell $name is not in the layout"
  }
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [expr {5 * $dbu}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] \
  [expr {$y_max + $margin}]] {expr {double($value) / $dbu}}]

set picture $layout_dir/final.png
set close_view $layout_dir/eco_area.png
set commands "
  gui::fit
  gui::set_display_controls {Layers/M8} visible false
  gui::set_display_controls {Layers/M9} visible false
  gui::set_display_controls {Layers/V7} visible false
  gui::set_display_controls {Layers/V8} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
"
foreach name $names {
  append commands "select -type Inst -name {$name} -highlight 0\n"
}
append commands "
  save_image -width 1200 $picture
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  save_image -area {$area} -width 1200 $close_view
"
gui::show $commands false
foreach file [list $picture $close_view] {
  if {![file exists $file]} {
    error "no picture written to $file"
  }
}
