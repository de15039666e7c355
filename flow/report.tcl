estimate_parasitics -placement
set report_file [file join $layout_dir place_timing.rpt]
set report [open $report_file w]

# setup per clock at the slow corner, derates as the constraints give them
puts $report "setup at SS, placement parasitics (ps)"
puts $report [format "%-10s %10s %12s %8s" clock wns tns failing]
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {$worst eq ""} {
    error "no timed path on $clock"
  }
  set wns [get_property $worst slack]
  set tns 0.0
  set failing [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $report [format "%-10s %10.1f %12.1f %8d" $clock $wns $tns [llength $failing]]
}
puts $report ""
close $report
report_worst_slack -max -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_file
report_design_area >> $report_file

# a data pin or output that no constraint times stops the flow
set unconstrained_file [file join $layout_dir place_unconstrained.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock > $unconstrained_file
set listing [open $unconstrained_file]
set sections {}
foreach line [split [read $listing] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string match Warning:* $line] || $sections eq ""} {
    lappend sections [list $line {}]
  } else {
    lset sections end 1 [concat [lindex $sections end 1] [list [string trim $line]]]
  }
}
close $listing

# The unused spare flops' clock pins are exempt, each by its name and a clock pin on a tie-low net, and listed apart.
source $flow_dir/spare_cells.tcl
set findings {}
set exempt {}
foreach section $sections {
  lassign $section heading items
  set kept {}
  foreach item $items {
    if {[string match "*unclocked register*" $heading] && [regexp {^(.+)/CLK$} $item -> inst_name] \
      && [unused_spare_flop $inst_name]} {
      lappend exempt $item
    } else {
      lappend kept $item
    }
  }
  if {$kept ne "" || $items eq ""} {
    lappend findings $heading {*}$kept
  }
}
set listing [open [file join $layout_dir place_spare_clocks.rpt] w]
puts $listing "[llength $exempt] unused spare flop clock pins on tie-low nets"
puts $listing [join $exempt "\n"]
close $listing
if {$findings ne ""} {
  error "unconstrained endpoints or unclocked registers, see $unconstrained_file"
}
