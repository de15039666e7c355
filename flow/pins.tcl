set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
set die_height [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {$names eq ""} {
    error "no port matches $pattern"
  }
  return $names
}

proc span {edge low high} {
  global die_width die_height
  if {$edge in {left right}} {
    set length $die_height
  } else {
    set length $die_width
  }
  return [format "%s:%.2f-%.2f" $edge [expr {$low * $length}] [expr {$high * $length}]]
}

# west: cache write above, done report low beside the reorder buffer
set_io_pin_constraint -pin_names [ports cw_*] -region [span left 0.40 0.98]
set_io_pin_constraint -pin_names [ports dd_*] -region [span left 0.02 0.36]

# east: transmit above, receive below, link clock and reset between them
set_io_pin_constraint -pin_names [ports lk_tx_*] -region [span right 0.52 0.98]
set_io_pin_constraint -pin_names [concat [ports lk_rx_*] [ports lk_up]] -region [span right 0.02 0.46]
set_io_pin_constraint -pin_names {link_clk link_rst_n} -region [span right 0.47 0.51]

# south: scan west of the core clock, registers east of it
set_io_pin_constraint -pin_names [concat [ports scan_*]] -region [span bottom 0.22 0.45]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region [span bottom 0.48 0.52]
set_io_pin_constraint -pin_names [concat [ports apb_*]] -region [span bottom 0.55 0.90]

place_pins -hor_layers M4 -ver_layers M5
