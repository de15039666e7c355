# both modes at both corners: setup binds at SS, hold at FF
define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}

# The SRAMs have one view, which the fast corner reads from a copy under its own library name.
set fast_liberty_files $fast_cell_liberty_files
foreach macro $macro_masters {
  set source [open $platform/lib/NLDM/$macro.lib]
  set text [read $source]
  close $source
  set copy [file join $::env(LAYOUT_DIR) ${macro}_fast.lib]
  set target [open $copy w]
  puts -nonewline $target [regsub "library\\s*\\(\\s*$macro\\s*\\)" $text "library (${macro}_fast)"]
  close $target
  lappend fast_liberty_files $copy
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
