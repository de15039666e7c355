set flow_dir [file dirname [info script]]
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/libraries.tcl
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $layout_dir/floorplan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
# Sizing and setup repair may use every flavour, so cells with slack go to RVT for leakage and the short paths
# to SLVT.
use_flavours {R L SL}

# signal routing ends at M7, so M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# first placement, then stitch the chains by location and place again with them
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# spare groups for later metal-only changes, fixed in place before repair and the clock tree
source $flow_dir/spares.tcl

estimate_parasitics -placement

# port buffers in SLVT for the west port's short budget
buffer_ports -buffer_cell BUFx3_ASAP7_75t_SL

# Ports under case analysis are left out by buffer_ports, so each whose net still meets logic gets its buffer here.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {core_clk link_clk apb_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer_$name -net_name port_$name
  }
}

# The timer treats the test controls' nets as constant under case analysis and would leave the scan enable tree
# unrepaired, so their case analysis is lifted for the repair. Slew keeps a tenth of its limit for routing.
set test_controls [get_ports {scan_en scan_mode scan_in*}]
unset_case_analysis $test_controls
repair_design -slew_margin 10
set_case_analysis 0 $test_controls
detailed_placement
optimize_mirroring
check_placement -verbose

check_spares place
write_db $layout_dir/place.odb
write_def $layout_dir/place.def
write_verilog $layout_dir/place.v
source $flow_dir/report.tcl
