set project_dir [file dirname [file dirname [file normalize [info script]]]]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set moved_pin {m_axis_q_tdata[0]}
set bad_dir [file join [file dirname $::env(PLACED_DEF)] bad_pin]
set bad_def [file join $bad_dir 3_place.def]
file mkdir $bad_dir

# BAD INPUT
# The placed design with one quotient pin moved from the east side to the west side
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set y [expr {[[$block getDieArea] yMax] / (4.0 * $dbu)}]
place_pin -pin_name $moved_pin -layer M4 -location [list 0 $y] -pin_size {0.024 0.4} -force_to_die_boundary
write_def $bad_def

# CHECK
# The check must fail, and name the moved pin.
set ::env(PLACED_DEF) $bad_def
set status [catch {exec [info nameofexecutable] -no_init -exit $project_dir/scripts/check_floorplan.tcl} output]
puts $output
if {$status == 0} {
  puts "check_floorplan passed a design with $moved_pin on the west side"
  exit 1
}
if {![regexp -line "^FAIL .*[string map {\[ \\\[ \] \\\]} $moved_pin] off the east side" $output]} {
  puts "check_floorplan failed, but not on $moved_pin"
  exit 1
}
puts "check_floorplan fails on the moved pin, as it must"
exit 0
