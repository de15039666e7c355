set block [ord::get_db_block]
set db [ord::get_db]

proc is_register {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# clock of a register: the clock port behind buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      return ""
    }
    set gate [$driver getInst]
    set next [$gate findITerm CLK]
    if {$next eq "NULL"} {
      set next [single_input $gate]
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# source of a data pin behind buffers and inverters: a port or a register
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} {
      return [list $kind $driver]
    }
    set inst [$driver getInst]
    if {[is_register [$inst getMaster]]} {
      return [list register $inst]
    }
    set next [single_input $inst]
    if {$next eq ""} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

# clocks that time each input port, from the constraints as read
set constraints_file [file join $::env(LAYOUT_DIR) floorplan_constraints.sdc]
write_sdc -no_timestamp $constraints_file
set port_clocks [dict create]
set sdc [open $constraints_file]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{?([^\]\}]+)\}?\].*\[get_ports (?:\{([^\}]+)\}|(\S+))\]} $line -> clock braced bare]} {
    foreach port [concat $braced $bare] {
      dict lappend port_clocks $port $clock
    }
  }
}
close $sdc

set clock_of_port [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

# every register with the clock port that it hangs on
set registers {}
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]]} {
    set domain [clock_root $inst]
    if {$domain eq ""} {
      error "no clock port found for [$inst getName]"
    }
    odb::dbStringProperty_create $inst scan_domain $domain
    lappend registers $inst
  }
}

# a first stage takes its data straight from another clock's register or from an input timed on another clock
set to_swap {}
set first_stages {}
foreach inst $registers {
  if {![regexp {^DFFHQN(x[123])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set domain [[odb::dbStringProperty_find $inst scan_domain] getValue]
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind eq "register" && [[odb::dbStringProperty_find $source scan_domain] getValue] ne $domain} {
    lappend first_stages [$inst getName]
    continue
  }
  set input_clocks {}
  if {$kind eq "port" && [dict exists $port_clocks $source]} {
    set input_clocks [dict get $port_clocks $source]
  }
  if {$kind eq "port" && [dict get $clock_of_port $domain] ni $input_clocks} {
    lappend first_stages [$inst getName]
    continue
  }
  lappend to_swap [list $inst [$db findMaster SDFH${drive}_$flavour] $domain]
}

# the scan flop has two more pins, so each register is built anew under its own name
set scan_en [$block findNet scan_en]
foreach entry $to_swap {
  lassign $entry inst master domain
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  odb::dbStringProperty_create $inst scan_domain $domain
}

set listing [open [file join $::env(LAYOUT_DIR) scan_unswapped.txt] w]
foreach name [lsort -dictionary $first_stages] {
  puts $listing $name
}
close $listing
puts "scan swap: [llength $to_swap] registers swapped, [llength $first_stages] synchronizer first stages kept"

# Synthesis ties the SE pin of the clock gates that it infers. Each one is moved to scan_en here, and a tie cell
# left without loads goes with its net. SCAN_GATE_LEAVE names gates to leave tied, for the check's failing case.
set leave_tied {}
if {[info exists ::env(SCAN_GATE_LEAVE)]} {
  set leave_tied $::env(SCAN_GATE_LEAVE)
}
set gates {}
set moved 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend gates $inst
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_en || [$inst getName] in $leave_tied} {
    continue
  }
  if {$net ne "NULL"} {
    $se disconnect
    lappend old_nets $net
  }
  $se connect $scan_en
  incr moved
}

set ties_removed 0
foreach net [lsort -unique $old_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr ties_removed
      }
    }
    odb::dbNet_destroy $net
  }
}

set tied {}
foreach inst $gates {
  if {[[$inst findITerm SE] getNet] ne $scan_en} {
    lappend tied [$inst getName]
  }
}
puts "clock gates: [llength $gates], $moved moved to scan_en, $ties_removed tie cells removed"
if {[llength $tied] > 0} {
  error "clock gates with SE off scan_en: [llength $tied], such as [lindex [lsort -dictionary $tied] 0]"
}
