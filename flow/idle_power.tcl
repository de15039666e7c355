set work $::env(IDLE_WORK)

# typical corner
foreach liberty $::env(IDLE_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(IDLE_NETLIST)
link_design pascoite_ntb

# port drivers and loads of the functional constraints
source $work/ports.sdc

# extracted parasitics
read_spef $::env(IDLE_SPEF)
report_parasitic_annotation -report_unannotated > $work/parasitics.rpt

# the activity reader wants the clocks, and the clock cells are found by them
set_cmd_units -time ns
foreach {port period} $::env(IDLE_CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
}
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)

# The copies' arcs would carry the clocks from each macro into its read data logic, so the macros are cut while
# the clock cells are found.
set macros {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] in $::env(IDLE_MACROS)} {
    lappend macros $inst
  }
}
set_disable_timing $macros
set clock_cells [open $work/clock_cells.txt w]
foreach inst [get_cells *] {
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] == 0} {
    continue
  }
  set clocked 1
  foreach pin $outputs {
    if {[llength [get_property $pin clocks]] == 0} {
      set clocked 0
      break
    }
  }
  if {$clocked} {
    puts $clock_cells [get_full_name $inst]
  }
}
close $clock_cells
unset_disable_timing $macros

set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# The timer gives every pin of a clock network the clock's full rate, even behind a gate that the simulation shows
# closed, so power is computed without the clocks. A virtual clock takes their place, because with the last clock
# deleted the clock network kept the ideal slews of the deleted clocks, and the clock buffers came out at 1e23 W.
delete_clock [all_clocks]
create_clock -name idle_virtual -period 1000

report_power -digits 6 > $work/power.rpt

# Pins, and those without simulated activity. A driver counts for the parasitics only where its net has a load,
# since an output left open after repair or on a spare cell has no wire to extract.
set pins 0
set drivers [open $work/drivers.txt w]
foreach port [get_ports -quiet * -filter "direction == input"] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 0} {
    puts $drivers [get_full_name $port]
  }
}
set unannotated [open $work/unannotated.txt w]
set cells [open $work/cells.tsv w]
set powered {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set connected [get_pins -quiet -of_objects $inst -filter "direction != internal"]
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength $connected] > 0} {
      puts "NO LIBERTY [get_full_name $inst] $cell"
    }
    continue
  }
  foreach pin $connected {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    incr pins
    if {[get_property $pin direction] eq "output" && ([llength [get_pins -quiet -of_objects $net]] > 1
        || [llength [get_ports -quiet -of_objects $net]] > 0)} {
      puts $drivers [get_full_name $pin]
    }
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      puts $unannotated [get_full_name $pin]
    }
  }
  set kind [expr {[dict exists $registers [get_full_name $inst]] ? "register" : "cell"}]
  puts $cells "[get_full_name $inst]\t$cell\t$kind"
  lappend powered $inst
}
close $unannotated
close $cells
close $drivers
puts "PINS $pins"

# every instance with a Liberty cell, for the sums by group and the macros' fixed figures
report_power -instances $powered -digits 6 > $work/instances.rpt
