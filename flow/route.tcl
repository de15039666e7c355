set flow_dir [file dirname [info script]]
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/scenes.tcl
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
# Sizing and setup repair may use every flavour, so cells with slack go to RVT for leakage and the short paths
# to SLVT.
use_flavours {R L SL}
source $flow_dir/schedule.tcl
source $flow_dir/clock_arrivals.tcl
source $flow_dir/timing_report.tcl
source $flow_dir/spare_cells.tcl
protect_spares

# signals on M2 to M7, the clock trunks from M5 up; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# A route that ends with overflow stops the stage here, with the congestion report to read.
global_route -congestion_report_file $layout_dir/route_congestion.rpt
estimate_parasitics -global_routing
write_timing_report $layout_dir/route_global_timing.rpt "global route, estimated parasitics"

# Detailed routing starts only with setup within 2% of the shortest period at global route. A first pass over
# known misses of the RTL sets its own floor in ROUTE_SETUP_FLOOR (ps).
set periods [lmap clock [all_clocks] {get_property $clock period}]
set floor [expr {-0.02 * [tcl::mathfunc::min {*}$periods]}]
if {[info exists ::env(ROUTE_SETUP_FLOOR)] && $::env(ROUTE_SETUP_FLOOR) ne ""} {
  set floor $::env(ROUTE_SETUP_FLOOR)
}
set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
if {$worst < $floor} {
  error "setup misses by $worst ps at global route, below $floor ps, see route_global_timing.rpt"
}

# The kit's LEF has no antenna rules and no diode cell, so there is no antenna repair here.
detailed_route -output_drc $layout_dir/route_first_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
global_connect
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/route_first.spef
read_spef $layout_dir/route_first.spef
write_timing_report $layout_dir/route_first_timing.rpt "first detailed route, extracted parasitics"

# Arrivals at the SRAM pins move once their chains are wired. A pin that came out early gets delay cells on the
# extracted wires, and a late one stays as it is, since a delay cell can only make it later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental
foreach entry $skew_schedule {
  lassign $entry group clock pattern pin_name offset
  if {$pin_name eq "CLK"} {
    continue
  }
  set means [dict create slow [leaf_mean $clock slow] fast [leaf_mean $clock fast]]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $pin_name]
    if {![regexp $pattern [$inst getName]] || $iterm eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [$inst getName]/$pin_name]
    set offsets [trim_pin $pin $clock [schedule_aims $entry] $means \
      [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] {}]
    puts [format "skew schedule after routing: %s/%s, aim %d and %d ps, at %.1f and %.1f ps (SS, FF)" \
      [$inst getName] $pin_name {*}[dict values [schedule_aims $entry]] {*}$offsets]
  }
}

# slew on the extracted wires, the test controls' nets included, with a little kept for the last routing
set test_controls [get_ports {scan_en scan_mode scan_in*}]
unset_case_analysis $test_controls
repair_design -slew_margin 5
set_case_analysis 0 $test_controls

# Routed clock trunks move arrivals by some picoseconds, so hold is repaired again on the extracted wires, and the
# new cells are routed incrementally with the delay cells.
set hold_list [open $layout_dir/cts_hold_cells.txt]
set hold_cells [split [string trim [read $hold_list]] "\n"]
close $hold_list
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# hold buffers in RVT and LVT, which give the most delay for their area and leak least
use_flavours {R L}
repair_timing -hold -hold_margin 3
use_flavours {R L SL}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $layout_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
global_connect
set hold_list [open $layout_dir/route_hold_cells.txt w]
puts $hold_list [join $hold_cells "\n"]
close $hold_list

# the database first: extraction drops the router's patches
check_spares route
write_db $layout_dir/route.odb
write_def $layout_dir/route.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/route.spef
read_spef $layout_dir/route.spef
write_timing_report $layout_dir/route_timing.rpt "detailed route, extracted parasitics"
write_clock_arrivals $layout_dir/route_arrivals.tsv
