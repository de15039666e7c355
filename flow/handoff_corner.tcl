set flow_dir [file dirname [info script]]
set constraints_dir [file join [file dirname $flow_dir] constraints]
set layout_dir $::env(HANDOFF_LAYOUT)
set corner $::env(HANDOFF_CORNER)
source $flow_dir/libraries.tcl

# One corner a session. With both loaded, a timing model at FF takes the SS clock-to-output, which hides hold misses
# at the chip. The SRAMs have one view, read unchanged at either corner.
if {$corner eq "ss"} {
  set corner_liberty_files $liberty_files
  set spef_file $layout_dir/final_slow.spef
} elseif {$corner eq "ff"} {
  set corner_liberty_files $fast_cell_liberty_files
  foreach macro $macro_masters {
    lappend corner_liberty_files $platform/lib/NLDM/$macro.lib
  }
  set spef_file $layout_dir/final_fast.spef
} else {
  error "unknown corner $corner"
}

# The ICG cells come from copies that pass a rising edge with SE held (flow/icg_liberty.py), because OpenSTA takes
# the kit's conditional falling arc alone in shift mode and leaves every gated register without a launch or capture.
set corner_liberty_files [lmap liberty $corner_liberty_files {
  if {[string match asap7sc7p5t_SEQ_* [file tail $liberty]]} {
    set copy [file join $::env(HANDOFF_DIR) liberty [file tail $liberty]]
    if {![file exists $copy]} {
      error "no ICG copy $copy"
    }
    set copy
  } else {
    set liberty
  }
}]

proc read_corner_liberty {} {
  foreach liberty $::corner_liberty_files {
    read_liberty $liberty
  }
}

# the routed netlist, for the timer alone
proc read_routed_netlist {} {
  global layout_dir spef_file
  read_corner_liberty
  read_verilog $layout_dir/final.v
  link_design pascoite_ntb
  read_spef $spef_file
}
