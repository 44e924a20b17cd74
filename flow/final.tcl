source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_design $layout_dir/6_eco.odb
set block [ord::get_db_block]

# TIMING VIEW OF ONE CORNER
# With two corners in one session the fast view takes the slow clock-to-output, so each view is written in a
# session that holds its corner alone. The driving cell of the clock port would count into every arc, so the
# view is timed from a copy of the constraints without set_driving_cell.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set loaded [lmap scene [sta::corners] { $scene name }]
  if {$loaded ne [list $corner]} {
    error "a timing view needs a session of its corner alone, and this one holds: $loaded"
  }
  set source [open $::env(FUNC_SDC)]
  set lines [split [read $source] "\n"]
  close $source
  set view_sdc $layout_dir/final_view_$corner.sdc
  set copy [open $view_sdc w]
  puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
  close $copy

  set ::clock_tree_built 1
  read_sdc $view_sdc
  source $platform_dir/setRC.tcl
  read_spef $layout_dir/final_[dict get {slow SS fast FF} $corner].spef
  write_timing_model -corner $corner -library_name ${design_top}_$corner $layout_dir/final_$corner.lib
  report_worst_slack -max
  report_worst_slack -min
} else {
  # LAYOUT, NETLIST, ABSTRACT AND PARASITICS
  read_constraints
  set ::clock_tree_built 1
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene shift_slow -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_SS_* fakeram*}] { get_name $lib }]]
  define_scene shift_fast -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_FF_* fakeram*}] { get_name $lib }]]

  # The database and the DEF are written before extraction, which drops the router's patches.
  write_def $layout_dir/final.def
  set physical_only [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} { [$inst getMaster] getName } else { continue }
  }]]
  write_verilog -remove_cells $physical_only $layout_dir/final.v
  write_abstract_lef -bloat_occupied_layers $layout_dir/final.lef

  # The kit's extraction rules hold one process corner, which sign-off reads at SS and at FF alike. Each corner
  # still gets a file of its own, so that the hand-off names the parasitics of every corner that it times.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/final_SS.spef
  write_spef $layout_dir/final_FF.spef
  read_spef $layout_dir/final_SS.spef
  report_scene_slacks extracted

  # The hand-off takes the constraints as the timer holds them, with each budget resolved to a number, so that
  # no helper script of the sign-off machine is needed to read them.
  foreach mode {func shift} {
    set_mode $mode
    write_sdc -no_timestamp $layout_dir/final_$mode.sdc
  }
  set_mode func

  report_checks -path_delay max -corner slow -format full_clock_expanded -group_path_count 1
  report_checks -path_delay min -corner fast -format full_clock_expanded -group_path_count 1
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_clock_latency
  report_clock_skew
  report_clock_skew -hold
  report_design_area
}
