set flow_dir [file dirname [info script]]
set eco_dir [file normalize $::env(ECO_DIR)]
source $flow_dir/libraries.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $eco_dir/final.def

# the routed layout dimmed, the spares that the change uses in one colour and the nets that it routed in another
set used [split [string trim [read [open $eco_dir/used_spares.txt]]] "\n"]
set log [open $eco_dir/eco2.log]
set routed {}
foreach line [split [read $log] "\n"] {
  if {[regexp {^eco2: \d+ spares used, \d+ nets to route: (.*)$} $line -> names]} {
    set routed $names
  }
}
close $log
if {$used eq "" || $routed eq ""} {
  error "no used spares or routed nets in $eco_dir"
}

set picture $eco_dir/eco2.png
set commands "
  gui::fit
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls {Misc/Instances/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
"
foreach name $routed {
  append commands "select -type Net -name [list $name] -highlight 4\n"
}
foreach name $used {
  append commands "select -type Inst -name [list $name] -highlight 1\n"
}
append commands "
  gui::clear_selections
  save_image -width 1200 $picture
"
gui::show $commands false
if {![file exists $picture]} {
  error "no picture written"
}
