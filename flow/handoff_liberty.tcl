source [file join [file dirname [info script]] handoff_corner.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set view_name pascoite_ntb_${mode}_$corner
read_corner_liberty
read_db $layout_dir/final.odb
read_spef $spef_file

# The model is written from the hand-off SDC without its port drivers, because a driver on the clock port would be
# counted into every arc.
set source [open $handoff_dir/$view_name.sdc]
set lines [split [read $source] "\n"]
close $source
file mkdir $handoff_dir/work
set model_sdc $handoff_dir/work/${view_name}_model.sdc
set target [open $model_sdc w]
puts $target [join [lsearch -all -inline -not $lines {set_driving_cell *}] "\n"]
close $target
read_sdc $model_sdc

# The shift model keeps only the scan ports, the resets and the clocks. While shifting, every scan flop takes its
# scan input and every clock gate is open, so no functional input is captured and no functional output is read, but
# the flops' unconditional checks on D would still give each functional input an arc.
set functional_outputs {}
if {$mode eq "shift"} {
  set test_ports [lmap port [get_ports {scan_* *_rst_n}] {get_full_name $port}]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend test_ports [get_full_name $source]
    }
  }
  set functional_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $test_ports} {
      lappend functional_inputs [get_full_name $port]
    }
  }
  foreach port [all_outputs] {
    if {[get_full_name $port] ni $test_ports} {
      lappend functional_outputs [get_full_name $port]
    }
  }
  set exceptions [list "set_false_path -from \[get_ports {$functional_inputs}\]" \
    "set_false_path -to \[get_ports {$functional_outputs}\]"]
  set target [open $model_sdc a]
  foreach exception $exceptions {
    eval $exception
    puts $target $exception
  }
  close $target
  puts "shift model: [llength $functional_inputs] functional inputs and [llength $functional_outputs] outputs left out"
}

write_timing_model -library_name $view_name -cell_name pascoite_ntb $handoff_dir/$view_name.lib

# The model writer keeps the clock-to-output arcs of an output under a -to exception, so the timing groups of the
# functional outputs are taken out of the written shift model. Every group in it opens and closes on its own lines.
if {$functional_outputs ne ""} {
  foreach port $functional_outputs {
    set dropped($port) 1
  }
  set source [open $handoff_dir/$view_name.lib]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  set pin ""
  set depth 0
  set skip_until -1
  set removed 0
  foreach line $lines {
    set change [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    if {$skip_until >= 0} {
      incr depth $change
      if {$depth <= $skip_until} {
        set skip_until -1
      }
      continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[info exists dropped($pin)] && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
      set skip_until $depth
      incr depth $change
      incr removed
      continue
    }
    incr depth $change
    lappend kept $line
  }
  if {$depth != 0} {
    error "unbalanced groups in $view_name.lib"
  }
  set target [open $handoff_dir/$view_name.lib w]
  puts -nonewline $target [join $kept "\n"]
  close $target
  puts "shift model: $removed timing groups of functional outputs taken out"
}
