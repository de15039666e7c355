# setup and hold per scene and clock, with the cell mix that the targets bound
proc slack_summary {scene clock delay} {
  set worst [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay -group_path_count 1]
  if {$worst eq ""} {
    return [list "" 0.0 0]
  }
  set failing [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay \
    -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [list [get_property $worst slack] $tns [llength $failing]]
}

proc format_slack {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

proc write_timing_report {file_name title} {
  set report [open $file_name w]
  puts $report "$title (ps)"
  puts $report [format "%-11s %-9s %9s %10s %7s %9s %10s %7s" scene clock setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach clock {core_clk link_clk apb_clk} {
      lassign [slack_summary $scene $clock max] setup_wns setup_tns setup_failing
      lassign [slack_summary $scene $clock min] hold_wns hold_tns hold_failing
      puts $report [format "%-11s %-9s %9s %10.1f %7d %9s %10.1f %7d" $scene $clock \
        [format_slack $setup_wns] $setup_tns $setup_failing [format_slack $hold_wns] $hold_tns $hold_failing]
    }
  }
  puts $report ""
  close $report
  foreach scene {slow fast shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 >> $file_name
    report_checks -scenes $scene -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 >> $file_name
  }
  report_check_types -max_slew -max_capacitance -max_fanout -recovery -removal -violators >> $file_name
  report_design_area >> $file_name
}

# standard-cell area by threshold flavour, and the cells that hold repair added
proc write_cell_report {file_name hold_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flavours [dict create R 0 L 0 SL 0]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set hold_area 0.0
  foreach name $hold_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set report [open $file_name w]
  puts $report [format "cells %d, area %.1f um2" $cells $cell_area]
  dict for {flavour count} $flavours {
    puts $report [format "flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  puts $report [format "hold cells %d, area %.1f um2, %.2f%% of cell area" [llength $hold_cells] $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  close $report
}

# unconstrained endpoints of each mode, listed for review
proc write_unconstrained {file_name} {
  set out [open $file_name w]
  foreach scene {slow shift_slow} {
    set_scene $scene
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
    puts $out "$scene\n$text"
  }
  close $out
  set_scene slow
}
