# SHIFT SCENES
# The stages after release 1.1 leave scan_en free in shift mode, where the shift SDC holds it at 1, so that the
# scan enable's own paths to every SE pin and to the scan output gates are timed and repaired as well. The router's
# timer passes the clock through a kit clock gate whose test enable is held at 1, so the scan links behind the 136
# gates are timed either way.
proc read_shift_scenes {} {
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode shift
  unset_case_analysis [get_ports scan_en]
  define_scene shift_slow -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_SS_* fakeram*}] { get_name $lib }]]
  define_scene shift_fast -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_FF_* fakeram*}] { get_name $lib }]]
  set_mode func
}
