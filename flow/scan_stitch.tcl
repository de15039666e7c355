set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# chains 0 to 5 on core_clk, 6 on link_clk, 7 on apb_clk
set chain_domains {core_clk core_clk core_clk core_clk core_clk core_clk link_clk apb_clk}
set band_height [expr {round(5.4 * $dbu)}]
set leaf_loads 32
set trunk_loads 16

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one way up a strip in bands, turning at each band
proc serpentine {insts ascending} {
  global band_height
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {$y / $band_height}]
    if {!$ascending} {
      set band [expr {-$band}]
    }
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $inst]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# a buffer for each group of loads, placed at the group's centre
proc buffer_groups {loads size master prefix source_net} {
  global block
  set buffers {}
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [new_net ${prefix}_${index}_net]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

# scan flops by domain, as the swap recorded them
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property eq "NULL"} {
      error "scan flop [$inst getName] has no recorded clock domain"
    }
    dict lappend flops [$property getValue] $inst
  }
}

# each domain is cut into strips of equal count from west to east, and each strip runs up its west half and down its east half
set chains {}
foreach domain [lsort -unique $chain_domains] {
  set indexes [lsearch -all $chain_domains $domain]
  if {![dict exists $flops $domain]} {
    error "no scan flops on $domain"
  }
  set keyed {}
  foreach index $indexes {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set box [$bterm getBBox]
    lappend keyed [list [$box xMin] $index]
  }
  set indexes {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend indexes [lindex $entry 1]
  }
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set count [llength $sorted]
  set strips [llength $indexes]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $sorted $first $last]
    set half [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] [serpentine [lrange $members $half end] 0]]
    dict set chains [lindex $indexes $strip] $order
  }
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out; the chains invert at every flop
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_en [$block findNet scan_en]
foreach index [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # scan_out was tied low: a gate on scan_en now passes the chain's end, so the port stays 0 outside shift
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan_out\[$index\] has no driver"
  }
  $driver disconnect
  set old [$driver getInst]
  set used 0
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $old
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_en
  [$gate findITerm Y] connect $port_net
  set port_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  $gate setLocation [$port_box xMin] [expr {[$port_box yMax] + $band_height / 4}]
  $gate setPlacementStatus PLACED
  puts "scan chain $index: [llength $order] flops on [[odb::dbStringProperty_find [lindex $order 0] scan_domain] getValue]"
}

# scan enable tree: a leaf buffer for each run of flops along the chains, trunk buffers over the leaves
set leaf_pins {}
foreach index [lsort -integer [dict keys $chains]] {
  foreach inst [dict get $chains $index] {
    lappend leaf_pins [$inst findITerm SE]
  }
}
set trunk_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaves [buffer_groups $leaf_pins $leaf_loads $trunk_master scan_enable_leaf $scan_en]
set leaf_inputs {}
foreach leaf $leaves {
  lappend leaf_inputs [$leaf findITerm A]
}
set trunks [buffer_groups $leaf_inputs $trunk_loads $trunk_master scan_enable_trunk $scan_en]
global_connect
puts "scan enable: [llength $leaves] leaf and [llength $trunks] trunk buffers"
