set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Release 2.0 keeps release 1.1's pin edges, layers and order, so the chip's routes to the block keep their order.
# Each pin moves along its edge in proportion to the new outline, onto the nearest track of its layer.
set order_file [file join [file dirname [info script]] pin_order.tsv]
set handle [open $order_file]
set lines [split [read $handle] "\n"]
close $handle
regexp {die ([0-9.]+) x ([0-9.]+) um} [lindex $lines 1] -> old_width old_height

proc nearest_track {layer coordinate} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set wanted [expr {round($coordinate * $dbu)}]
  set index [lsearch -sorted -integer -bisect $tracks $wanted]
  set best [lindex $tracks [expr {max($index, 0)}]]
  set next [lindex $tracks [expr {$index + 1}]]
  if {$next ne "" && abs($next - $wanted) < abs($best - $wanted)} {
    set best $next
  }
  return [expr {double($best) / $dbu}]
}

set placed 0
set taken [dict create]
foreach line $lines {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] edge offset name layer width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin $name of the pin order is no port"
  }
  switch $edge {
    west {
      set y [nearest_track $layer [expr {$offset * $die_height / $old_height}]]
      set location [list [expr {$width / 2}] $y]
      set key "$edge $y"
    }
    east {
      set y [nearest_track $layer [expr {$offset * $die_height / $old_height}]]
      set location [list [expr {$die_width - $width / 2}] $y]
      set key "$edge $y"
    }
    south {
      set x [nearest_track $layer [expr {$offset * $die_width / $old_width}]]
      set location [list $x [expr {$height / 2}]]
      set key "$edge $x"
    }
    default {
      error "pin $name on edge $edge"
    }
  }
  if {[dict exists $taken $key]} {
    error "pins $name and [dict get $taken $key] on one track"
  }
  dict set taken $key $name
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -placed_status
  incr placed
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "$placed pins placed from $order_file for $signal_ports signal ports"
}
