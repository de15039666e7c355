set flow_dir flow
set layout_dir $::env(LAYOUT_DIR)
set fault $::env(SPARE_FAULT)
source $flow_dir/libraries.tcl
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $::env(PLACED_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $flow_dir/spare_cells.tcl
set block [ord::get_db_block]

# the damage, after lifting the protection of the spares that it touches
[$block findNet spare_g00_low] setDoNotTouch 0
switch $fault {
  tied_register {
    set register ""
    foreach inst [$block getInsts] {
      if {[string match u_regs.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set register $inst
        break
      }
    }
    set clock [$register findITerm CLK]
    $clock disconnect
    $clock connect [$block findNet spare_g00_low]
    puts "damage: [$register getName]/CLK on spare_g00_low"
  }
  floating_spare_clock {
    set clock [[$block findInst spare_g00_flop0] findITerm CLK]
    $clock disconnect
    $clock connect [odb::dbNet_create $block spare_g00_loose]
    puts "damage: spare_g00_flop0/CLK on a net that no tie cell drives"
  }
  removed_spare {
    set spare [$block findInst spare_g05_nand1]
    $spare setDoNotTouch 0
    [$block findNet spare_g05_high] setDoNotTouch 0
    odb::dbInst_destroy $spare
    puts "damage: spare_g05_nand1 removed"
  }
  default {
    error "unknown fault $fault"
  }
}

# the check must stop on it
if {$fault eq "removed_spare"} {
  set failed [catch {check_spares damaged} message]
} else {
  set failed [catch {source $flow_dir/report.tcl} message]
}
if {!$failed} {
  error "the check passed on a damaged layout ($fault)"
}
puts "the check fails as it must ($fault): $message"
