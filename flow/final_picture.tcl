set flow_dir [file dirname [info script]]
set layout_dir [file normalize $::env(LAYOUT_DIR)]
source $flow_dir/libraries.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $layout_dir/final.def

# cells, macros and signal wires; the power grid above M7 would cover them
set picture $layout_dir/final.png
gui::show "
  gui::fit
  gui::set_display_controls {Layers/M8} visible false
  gui::set_display_controls {Layers/M9} visible false
  gui::set_display_controls {Layers/V7} visible false
  gui::set_display_controls {Layers/V8} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -width 1200 $picture
" false
if {![file exists $picture]} {
  error "no picture written"
}
