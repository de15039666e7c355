set flow_dir [file dirname [info script]]
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/scenes.tcl
read_db $::env(TIMING_DB)

# a database before the tree is timed with ideal clocks, one after it with its built tree
if {[info exists ::env(TIMING_SPEF)] || [info exists ::env(TIMING_TREE)]} {
  set ::clock_tree_built 1
}
source $flow_dir/modes.tcl
source $platform/setRC.tcl
if {[info exists ::env(TIMING_SPEF)] || [info exists ::env(TIMING_TREE)]} {
  set_wire_rc -clock -layer M5
}
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

# every setup endpoint of core_clk below the margin at SS, with its start point and the cells it passes
set margin $::env(TIMING_MARGIN)
set table [open $::env(TIMING_TABLE) w]
puts $table "slack_ps\tlevels\tstart\tend"
set paths [find_timing_paths -scenes slow -path_group core_clk -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $margin]
foreach path $paths {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell [get_name [get_cells -of_objects $pin]]
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $table [format "%.1f\t%d\t%s\t%s" [get_property $path slack] [expr {max([llength $cells] - 1, 0)}] $start $end]
}
close $table
puts "endpoint table: [llength $paths] core_clk endpoints below $margin ps in $::env(TIMING_TABLE)"
report_worst_slack -max -digits 1
