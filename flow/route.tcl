source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_design $layout_dir/4_cts.odb
read_constraints

# MODES
# The constraints are read again now that the tree stands, since the port budgets count from its mean arrival.
# The scan shift mode joins the functional one, so that hold is repaired in both.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_SS_* fakeram*}] { get_name $lib }]]
define_scene shift_fast -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_FF_* fakeram*}] { get_name $lib }]]
set_wire_rc -clock -layer M5

proc report_stage {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_clock_skew
  report_design_area
}

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# CAPACITY
# M2 carries the pin access of the dense rows, so it keeps the most in hand, and M3 and M4 take the short hops
# between rows. The layers above fill to a fifth or less, so they give up little. Larger shares on M2 to M4 left
# single edges overflowing among the rows, under the macro band and at the pins.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow. The router accepts a few overflowing
# edges and writes its congestion report only when there are some, so the report is removed before each route
# and counted after it.
proc overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set edges [regexp -all -line {^violation type} [read $file]]
  close $file
  return $edges
}

file delete $layout_dir/5_congestion.rpt $layout_dir/5_congestion_repair.rpt
global_route -congestion_iterations 100 -congestion_report_file $layout_dir/5_congestion.rpt -verbose
if {[overflow $layout_dir/5_congestion.rpt]} {
  error "global route left [overflow $layout_dir/5_congestion.rpt] overflowing edges; see $layout_dir/5_congestion.rpt"
}
estimate_parasitics -global_routing
report_stage

# TIMING REPAIR ON GLOBAL ROUTES
# The delay cells serve hold repair alone, as in the clock tree stage.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use $delay_cells
sram_hold_offset set
repair_timing -hold -hold_margin 5
sram_hold_offset unset
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/5_congestion_repair.rpt
if {[overflow $layout_dir/5_congestion_repair.rpt]} {
  error "global route left overflow after repair; see $layout_dir/5_congestion_repair.rpt"
}
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format full_clock_expanded -group_path_count 1
report_checks -path_delay min -corner fast -format full_clock_expanded -group_path_count 1
report_stage

# ANTENNAS
# The kit's technology LEF gives no antenna rules, so on ASAP7 both steps find nothing.
repair_antennas -jumper_only
check_antennas

# DECAPS AND FILL
# Decap cells carry M1 inside them, so the rows are filled before detailed routing, where the router sees them.
# The filler cells close the gaps that no decap fits. Both Vt flavours are offered, since a gap takes the
# implant of the cells beside it.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/5_route_drc.rpt

# CHECKS
set drc_report [open $layout_dir/5_route_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
set antenna_violations [check_antennas]
puts "router violations: $router_violations, antenna violations: $antenna_violations"

write_db $layout_dir/5_route.odb
write_def $layout_dir/5_route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/5_route.spef
read_spef $layout_dir/5_route.spef
report_scene_slacks extracted
report_checks -path_delay max -corner slow -format full_clock_expanded -group_path_count 1
report_checks -path_delay min -corner fast -format full_clock_expanded -group_path_count 1
report_stage
report_clock_latency
