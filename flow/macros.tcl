set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# keep-out around every macro: rows stop here, which leaves room for pin access and the taps of the rows beside it
set macro_halo_x 2.16
set macro_halo_y 1.08

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {$found eq ""} {
    error "no instance of $master_name"
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc place_fixed {inst x y orientation} {
  global dbu macro_halo_x macro_halo_y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# replay store: two pairs against the north edge, pins facing the channel inside each pair
# one row below the edge, so that snapping the pins to the tracks keeps the macro inside the core
set store [macros_of fakeram_256x128]

# the two macros of a pair share their address, so pair them by the net on addr_in[0], else by name
set pairs [dict create]
foreach inst $store {
  dict lappend pairs [[[$inst findITerm "addr_in\[0\]"] getNet] getName] $inst
}
if {[lsort -unique [lmap members [dict values $pairs] {llength $members}]] eq "2"} {
  set store [concat {*}[dict values $pairs]]
}
lassign [macro_size [lindex $store 0]] store_width store_height
set store_channel 14.0
set pair_gap [expr {2 * $macro_halo_x}]
set store_span [expr {4 * $store_width + 2 * $store_channel + $pair_gap}]
set x [expr {($core_left + $core_right - $store_span) / 2}]
set y [expr {$core_top - $store_height - 0.27}]
foreach inst $store orientation {MY R0 MY R0} {
  place_fixed $inst $x $y $orientation
  if {$orientation eq "MY"} {
    set x [expr {$x + $store_width + $store_channel}]
  } else {
    set x [expr {$x + $store_width + $pair_gap}]
  }
}

# window table just inside the ingress strip, pins facing east
set ingress_strip 20.0
set window [lindex [macros_of fakeram7_128x64] 0]
lassign [macro_size $window] window_width window_height
set y [expr {$core_bottom + 0.62 * ($core_top - $core_bottom) - $window_height / 2}]
place_fixed $window [expr {$core_left + $ingress_strip}] $y MY

# reorder buffer in the south-west, beside the dd_ pins
set reorder [lindex [macros_of fakeram_256x64] 0]
place_fixed $reorder [expr {$core_left + $ingress_strip}] $core_bottom MY

# outbound data column 25 um inside the east edge, pins facing the link registers
set fifo [macros_of fakeregfile_64x64]
lassign [macro_size [lindex $fifo 0]] fifo_width fifo_height
set fifo_gap [expr {4 * $macro_halo_y}]
set column_height [expr {4 * $fifo_height + 3 * $fifo_gap}]
set x [expr {$core_right - 25.0 - $fifo_width}]
set y [expr {($core_bottom + $core_top + $column_height) / 2 - $fifo_height}]
foreach inst $fifo {
  place_fixed $inst $x $y MY
  set y [expr {$y - $fifo_height - $fifo_gap}]
}
