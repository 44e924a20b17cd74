source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl

# SETTINGS
# PLACE_DENSITY, where set, takes the place of the target density.
set place_density [expr {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne "" ? $::env(PLACE_DENSITY) : 0.55}]
set freeze_registers {u_stall.*}
set output_stage_registers {u_quotient.*}
set stage_start [clock seconds]
set report_file $layout_dir/3_place.rpt

read_design $layout_dir/2_floorplan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# A first placement without the pins lets them move to their logic, along the sides that the floorplan gave them.
# Pins from a pin table stay where the floorplan put them.
global_placement -skip_io -density $place_density
if {![info exists ::env(PIN_TABLE)] || $::env(PIN_TABLE) eq ""} {
  source $flow_dir/pins.tcl
}
global_placement -timing_driven -density $place_density

# SPARE CELLS
# A layout built for metal-only fixes from its first placement gets its spares and the revision's tie cells here.
if {[info exists ::env(SPARE_REVISION)] && $::env(SPARE_REVISION) ne ""} {
  source $flow_dir/spare_place.tcl
}

# SCAN CHAINS
stitch_scan_chains $layout_dir/scan_chains.txt
buffer_scan_enable
global_connect

# REPAIR AT SS
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match "TAPCELL*" [$master getName]]} {
    incr cells
    incr slvt [string match "*_ASAP7_75t_SL" [$master getName]]
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set core_area [expr {([$die dx] / double($dbu) - 2 * $core_margin) * ([$die dy] / double($dbu) - 2 * $core_margin)}]

proc worst_path_slack {args} {
  set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
  return [expr {$path eq "" ? "none" : [format "%.1f ps" [get_property $path slack]]}]
}
set freeze_cells [get_cells $freeze_registers]
set output_stage_cells [get_cells $output_stage_registers]

set report [open $report_file w]
puts $report [format "cells %d, SLVT %.1f%%, cell area %.1f um2, utilization %.1f%%" $cells \
  [expr {100.0 * $slvt / $cells}] $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
puts $report "freeze path slack [worst_path_slack -from $freeze_cells]"
puts $report "raw TREADY path slack [worst_path_slack -from [get_ports m_axis_q_tready] -to $output_stage_cells]"
puts $report "stage time [expr {[clock seconds] - $stage_start}] s"
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -path_delay max -from $freeze_cells -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -path_delay max -from [get_ports m_axis_q_tready] -to $output_stage_cells -fields {fanout cap slew} \
  -digits 1 >> $report_file

# RESULTS
write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
