set check_name power
source [file join [file dirname [info script]] read_layout.tcl]

set label [check_env CHECK_LABEL]
set corner [check_env CHECK_CORNER TT]
read_cells
read_corners [list $corner]
read_final_def
check_linked
read_parasitics
read_mode [check_env CHECK_SDC]

# ACTIVITY
# Pins that the activity file misses would fall back to default activities, so nearly all must be annotated.
set saif [need_file [check_env CHECK_SAIF]]
read_saif -scope [check_env CHECK_SAIF_SCOPE] $saif
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  check_fail "cannot read the annotation report:\n$annotation"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$annotated_pct < 95.0} {
  check_fail [format "only %.1f%% of pins are annotated from %s" $annotated_pct $saif]
}

# POWER
# The design's power comes in groups of four (internal, switching, leakage, total): the whole design,
# then sequential, combinational, clock, macro and pad cells. Standard cells are the first three groups.
# The clock group holds the cells that drive clock nets (tree buffers and clock gates) with the switching
# power of those nets, which includes the register clock pins' capacitance. The internal power that a
# clock edge costs inside each register stays in the sequential group.
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  check_fail "unexpected power result: $power"
}
set groups {design sequential combinational clock macro}
foreach group $groups index {0 4 8 12 16} {
  foreach part {internal switching leakage total} offset {0 1 2 3} {
    set watts($group,$part) [lindex $power [expr {$index + $offset}]]
  }
}
foreach part {internal switching leakage total} {
  set watts(cells,$part) [expr {$watts(sequential,$part) + $watts(combinational,$part) + $watts(clock,$part)}]
}
if {$watts(cells,total) <= 0.0} {
  check_fail "no standard-cell power for $label"
}
report_power > $check_dir/power_$label.rpt

proc milliwatts {watts} {
  format %.4f [expr {$watts * 1e3}]
}

set figures [list ${label}_corner $corner ${label}_annotated_pct [format %.1f $annotated_pct]]
foreach part {switching internal leakage} {
  lappend figures ${label}_cell_${part}_mw [milliwatts $watts(cells,$part)]
}
foreach group {sequential combinational clock macro} {
  lappend figures ${label}_${group}_mw [milliwatts $watts($group,total)]
}
lappend figures ${label}_macro_leakage_mw [milliwatts $watts(macro,leakage)] \
  ${label}_design_leakage_mw [milliwatts $watts(design,leakage)]
lappend figures \
  ${label}_cell_power_mw [milliwatts $watts(cells,total)] \
  ${label}_design_power_mw [milliwatts $watts(design,total)] \
  ${label}_clock_share_of_cells_pct [format %.1f [expr {100.0 * $watts(clock,total) / $watts(cells,total)}]] \
  ${label}_clock_share_of_design_pct [format %.1f [expr {100.0 * $watts(clock,total) / $watts(design,total)}]]
write_figures $check_dir/power_$label.txt $figures
puts [format "CHECK PASS power: %s standard-cell power %.4f mW at %s" $label [expr {$watts(cells,total) * 1e3}] $corner]
