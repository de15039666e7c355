set platform $::env(PLATFORM_DIR)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform/lef/$macro.lef
}

# slow corner, every flavour that synthesis may pick
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
foreach macro $macro_masters {
  lappend liberty_files $platform/lib/NLDM/$macro.lib
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*}

# flavours that the repairs of a stage may pick, on top of the cells that no stage uses
proc use_flavours {flavours} {
  global dont_use_cells
  foreach flavour {R L SL} {
    if {$flavour in $flavours} {
      unset_dont_use *_ASAP7_75t_$flavour
    } else {
      set_dont_use *_ASAP7_75t_$flavour
    }
  }
  set_dont_use $dont_use_cells
}

# fast corner for hold; the kit ships one FF view twice under two names, and one is read
set fast_cell_liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend fast_cell_liberty_files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
  }
}

# The ICG cells come from copies that pass a rising edge with SE held (flow/icg_liberty.py), because the timer takes
# the kit's conditional falling arc alone in shift mode and would leave every gated register untimed there.
if {[info exists ::env(ICG_LIBERTY_DIR)] && $::env(ICG_LIBERTY_DIR) ne ""} {
  proc icg_copy {liberty} {
    if {![string match asap7sc7p5t_SEQ_* [file tail $liberty]]} {
      return $liberty
    }
    set copy [file join $::env(ICG_LIBERTY_DIR) [file tail $liberty]]
    if {![file exists $copy]} {
      error "no ICG copy $copy"
    }
    return $copy
  }
  set liberty_files [lmap liberty $liberty_files {icg_copy $liberty}]
  set fast_cell_liberty_files [lmap liberty $fast_cell_liberty_files {icg_copy $liberty}]
}
