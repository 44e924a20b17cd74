# SHIFT SCENES
# A kit clock gate whose test enable is held at 1 passes no rising edge in the timer, although the cell then
# passes every clock edge. With scan_en held at 1 the flops behind the 136 clock gates would have no clock in
# shift mode, and their scan links would be neither repaired nor reported, so scan_en is left free here.
proc read_shift_scenes {} {
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode shift
  unset_case_analysis [get_ports scan_en]
  define_scene shift_slow -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_SS_* fakeram*}] { get_name $lib }]]
  define_scene shift_fast -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_FF_* fakeram*}] { get_name $lib }]]
  set_mode func
}
