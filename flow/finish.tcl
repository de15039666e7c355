set flow_dir [file dirname [info script]]
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/scenes.tcl
read_db $layout_dir/route.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
source $flow_dir/schedule.tcl
source $flow_dir/clock_arrivals.tcl
source $flow_dir/timing_report.tcl
source $flow_dir/spare_cells.tcl
protect_spares
set block [ord::get_db_block]

# last trim of the scheduled pins, by flavour alone on the routed wires
read_spef $layout_dir/route.spef
foreach entry $skew_schedule {
  lassign $entry group clock pattern pin_name
  if {$pin_name eq "CLK"} {
    continue
  }
  set means [dict create slow [leaf_mean $clock slow] fast [leaf_mean $clock fast]]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $pin_name]
    if {![regexp $pattern [$inst getName]] || $iterm eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/$pin_name]
    lassign [trim_flavours $iterm $pin $clock [schedule_aims $entry] $means] length offsets
    puts [format "skew schedule by flavour: %s/%s, %d chain buffers, aim %d and %d ps, at %.1f and %.1f ps (SS, FF)" \
      [$inst getName] $pin_name $length {*}[dict values [schedule_aims $entry]] {*}$offsets]
  }
}

# Every row is filled, with the flavour of its neighbours. Decap cells, whose metal could break spacing to the wires
# now routed, are left out.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
detailed_route -check_only -output_drc $layout_dir/final_drc.rpt

check_spares finish
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

# The kit has one set of extraction rules, so both corners' files hold the same parasitics, read for every scene.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $layout_dir/final_$corner.spef
}
read_spef $layout_dir/final_slow.spef
write_timing_report $layout_dir/final_timing.rpt "final, extracted parasitics"
write_clock_arrivals $layout_dir/final_arrivals.tsv
set hold_list [open $layout_dir/route_hold_cells.txt]
set hold_cells [split [string trim [read $hold_list]] "\n"]
close $hold_list
write_cell_report $layout_dir/final_cells.rpt $hold_cells
write_unconstrained $layout_dir/final_unconstrained.rpt
