# West: row stream, partial quotients below it. East: quotient stream. Both sides start under the lowest macro that
# stands against them. South: APB, clocks, resets, test and scan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west_top [$core yMax]
set east_top [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$box xMin] <= [$core xMin]} {
    set west_top [expr {min($west_top, [$box yMin])}]
  }
  if {[$box xMax] >= [$core xMax]} {
    set east_top [expr {min($east_top, [$box yMin])}]
  }
}
set west_top [expr {$west_top / double($dbu) - $macro_halo}]
set east_top [expr {$east_top / double($dbu) - $macro_halo}]
set edge_bottom [expr {[$core yMin] / double($dbu) + $pin_corner_keepout}]

set row_pins [get_ports {s_axis_row_*}]
set pq_pins [get_ports {s_axis_pq_*}]
set row_share [expr {double([llength $row_pins]) / ([llength $row_pins] + [llength $pq_pins])}]
set west_split [expr {$west_top - $row_share * ($west_top - $edge_bottom)}]
set_io_pin_constraint -pin_names $row_pins -region [format "left:%.3f-%.3f" $west_split $west_top]
set_io_pin_constraint -pin_names $pq_pins -region [format "left:%.3f-%.3f" $edge_bottom $west_split]
set_io_pin_constraint -pin_names [get_ports {m_axis_q_*}] -region [format "right:%.3f-%.3f" $edge_bottom $east_top]

# The clock enters at the middle of the south side. The clk-domain chains run up and back down seven strips of the
# core, so each pair of scan ports sits under its strip. Chain 7 follows the APB logic and is placed with it.
set pin_layer [lindex $pin_layers_vertical 0]
set core_left [expr {[$core xMin] / double($dbu)}]
set strip [expr {[$core dx] / (7.0 * $dbu)}]
set die_middle [expr {[[$block getDieArea] dx] / (2.0 * $dbu)}]
place_pin -pin_name clk -layer $pin_layer -location [list $die_middle 0] -pin_size {0.024 0.4} \
  -force_to_die_boundary
for {set chain 0} {$chain < 7} {incr chain} {
  set x_in [expr {$core_left + ($chain + 0.25) * $strip}]
  set x_out [expr {$core_left + ($chain + 0.75) * $strip}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer -location [list $x_in 0] -pin_size {0.024 0.4} \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer -location [list $x_out 0] -pin_size {0.024 0.4} \
    -force_to_die_boundary
}
set_io_pin_constraint -pin_names [get_ports {rst_n pclk presetn test_mode scan_en scan_in[7] scan_out[7] p*}] \
  -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $pin_corner_keepout
