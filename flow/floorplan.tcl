set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
foreach lef $lef_files {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design pascoite_ntb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Sites and rows of the core come from the outline step: derived from the netlist at 53% and 1.4:1 until the
# outline is frozen at RTL freeze, and the frozen values after it.
set layout_dir $::env(LAYOUT_DIR)
set handle [open $layout_dir/outline_core.txt]
set outline [read $handle]
close $handle
set core_width [expr {[dict get $outline sites] * 0.054}]
set core_height [expr {[dict get $outline rows] * 0.270}]
set core_margin [dict get $outline margin]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/tapcells.tcl
source $flow_dir/pdn.tcl

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
write_verilog $layout_dir/floorplan.v
