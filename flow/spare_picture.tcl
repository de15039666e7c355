set flow_dir [file dirname [info script]]
set layout_dir [file normalize $::env(LAYOUT_DIR)]
source $flow_dir/libraries.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $layout_dir/place.def

# the placed cells dimmed, the spare groups highlighted over them
set picture $layout_dir/spares.png
gui::show "
  gui::fit
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls {Misc/Instances/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  select -type Inst -name spare_g* -highlight 0
  gui::clear_selections
  save_image -width 1200 $picture
" false
if {![file exists $picture]} {
  error "no picture written"
}
