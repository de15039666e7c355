set flow_dir [file dirname [info script]]
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/libraries.tcl
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $layout_dir/floorplan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# signal routing ends at M7, so M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# first placement, then stitch the chains by location and place again with them
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density 0.62 -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $layout_dir/place.odb
write_def $layout_dir/place.def
write_verilog $layout_dir/place.v
source $flow_dir/report.tcl
