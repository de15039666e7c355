# The func mode takes the two corners' scenes. Shift gets its own, the second only after its constraints are read,
# since the timer asks which scene a constraint means once a mode has two.
set constraints_dir [file dirname $::env(SDC)]
set modes {func shift}
read_sdc -mode func $constraints_dir/func.sdc
set_mode shift
define_scene shift_slow -mode shift -liberty $liberty_files
read_sdc -mode shift $constraints_dir/shift.sdc
define_scene shift_fast -mode shift -liberty $fast_liberty_files
set_scene slow

proc read_modes {} {
  global modes constraints_dir
  foreach mode $modes {
    read_sdc -mode $mode $constraints_dir/$mode.sdc
  }
  set_scene slow
}
