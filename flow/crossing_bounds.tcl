set flow_dir [file dirname [info script]]
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/scenes.tcl
read_db $::env(TIMING_DB)
source $flow_dir/modes.tcl
source $platform/setRC.tcl
estimate_parasitics -placement

# Every bound on a crossing or asynchronous input into or out of core_clk must be at most the faster functional
# period of its two clocks, in both modes. The bounds are taken from the constraints as the timer holds them.
set_scene slow
set core_period [get_property [get_clocks core_clk] period]
set link_period [get_property [get_clocks link_clk] period]
set limit [expr {min($core_period, $link_period)}]
set report [open $::env(BOUNDS_REPORT) w]
puts $report "bounds into or out of core_clk, at most $limit ps"
puts $report [format "%-11s %-34s %-14s %9s  %s" scene from to bound_ps verdict]
set failures 0
set bounds 0
proc names_in {text} {
  set names {}
  foreach {match name} [regexp -all -inline {get_(?:clocks|ports) \{?([^\]\}]+)} $text] {
    lappend names $name
  }
  return [join $names " "]
}
foreach scene {slow shift_slow} {
  set_scene $scene
  set written [file join $layout_dir bounds_$scene.sdc]
  write_sdc $written
  set source [open $written]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  foreach line [split $text "\n"] {
    if {![regexp {^set_max_delay\s} $line]} {
      continue
    }
    regexp {\s([0-9.]+)\s*$} $line -> value
    set to_text ""
    if {![regexp {\-from\s(.*)\s\-to\s(.*)$} $line -> from_text to_text]} {
      regexp {\-from\s(.*)$} $line -> from_text
    }
    set from [names_in $from_text]
    set to [names_in $to_text]
    if {![regexp {core_clk|core_rst_n|lk_up} "$from $to"]} {
      continue
    }
    incr bounds
    set verdict pass
    if {$value > $limit + 0.001} {
      set verdict FAIL
      incr failures
    }
    puts $report [format "%-11s %-34s %-14s %9.1f  %s" $scene $from [expr {$to eq "" ? "-" : $to}] $value $verdict]
  }
}

# the worst functional path of each crossing, with the bound it is timed against
set_scene slow
foreach pair {{core_clk link_clk} {link_clk core_clk} {apb_clk core_clk} {core_clk apb_clk}} {
  lassign $pair from to
  puts $report ""
  close $report
  report_checks -scenes slow -from [get_clocks $from] -to [get_clocks $to] -path_delay max -format full_clock_expanded \
    -digits 1 >> $::env(BOUNDS_REPORT)
  set report [open $::env(BOUNDS_REPORT) a]
}
close $report
if {$bounds == 0} {
  error "no bound into or out of core_clk was read"
}
if {$failures > 0} {
  error "$failures bounds into or out of core_clk exceed $limit ps, see $::env(BOUNDS_REPORT)"
}
puts "crossing bounds: $bounds bounds into or out of core_clk, all at most $limit ps, in $::env(BOUNDS_REPORT)"
