set check_name utilization
source [file join [file dirname [info script]] read_layout.tcl]

read_cells
read_final_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TARGET
# The floorplan settings hold the specification's starting utilization and the flow's tolerance on it.
set floorplan_cfg [need_file [check_env FLOORPLAN_CFG]]
source $floorplan_cfg
foreach name {target_utilization utilization_tolerance} {
  if {![info exists $name]} {
    check_fail "$floorplan_cfg does not set $name"
  }
}

# OUTLINE
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
if {$core_area <= 0} {
  check_fail "the DEF has no core area"
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# FINAL LAYOUT
# Cells, taps and macros over the core, as the floorplan counts them. Fillers and decaps are left out.
set final_cells 0.0
set final_taps 0.0
set final_macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set final_macros [expr {$final_macros + [master_area $master]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set final_taps [expr {$final_taps + [master_area $master]}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set final_cells [expr {$final_cells + [master_area $master]}]
  }
}
set final_pct [expr {100.0 * ($final_cells + $final_taps + $final_macros) / $core_area}]

# START
# The synthesized netlist is read as text, and each line that starts an instance of a kit cell adds its area.
set netlist [need_file [check_env SYNTH_NETLIST]]
set channel [open $netlist r]
set start_cells 0.0
set start_macros 0.0
set start_count 0
set unknown {}
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell_name]} {
    continue
  }
  if {$cell_name in {module input output inout wire assign}} {
    continue
  }
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    lappend unknown $cell_name
    continue
  }
  incr start_count
  if {[$master isBlock]} {
    set start_macros [expr {$start_macros + [master_area $master]}]
  } else {
    set start_cells [expr {$start_cells + [master_area $master]}]
  }
}
close $channel
set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
  check_fail "$netlist instantiates cells without a LEF view: [join [lrange $unknown 0 9] {, }]"
}
if {$start_count == 0} {
  check_fail "found no cell instance in $netlist"
}
set start_pct [expr {100.0 * ($start_cells + $start_macros) / $core_area}]

# RESULT
write_figures $check_dir/utilization.txt [list \
  die_width_um [format %.3f $die_width] \
  die_height_um [format %.3f $die_height] \
  core_area_um2 [format %.1f $core_area] \
  start_cells $start_count \
  start_cell_area_um2 [format %.1f $start_cells] \
  macro_area_um2 [format %.1f $final_macros] \
  final_cell_area_um2 [format %.1f $final_cells] \
  final_tap_area_um2 [format %.1f $final_taps] \
  start_utilization_pct [format %.2f $start_pct] \
  final_utilization_pct [format %.2f $final_pct]]

if {abs($start_macros - $final_macros) > 0.01} {
  check_fail [format "the netlist has %.1f um2 of macros and the layout %.1f um2" $start_macros $final_macros]
}
set target_pct [expr {100.0 * $target_utilization}]
set tolerance_pct [expr {100.0 * $utilization_tolerance}]
if {abs($start_pct - $target_pct) > $tolerance_pct} {
  check_fail [format "starting utilization %.2f%% is off the target %.0f%% by more than %.0f points" \
    $start_pct $target_pct $tolerance_pct]
}
puts [format "CHECK PASS utilization: %.2f%% at start (target %.0f%% +- %.0f), %.2f%% in the final layout" \
  $start_pct $target_pct $tolerance_pct $final_pct]
