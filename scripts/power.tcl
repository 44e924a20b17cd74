set check_name power
source [file join [file dirname [info script]] read_layout.tcl]

set label [check_env CHECK_LABEL]
read_cells
read_corners TT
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
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  check_fail "unexpected power result: $power"
}
set sequential [lindex $power 7]
set combinational [lindex $power 11]
set clock [lindex $power 15]
set macro [lindex $power 19]
set cells [expr {$sequential + $combinational + $clock}]
report_power > $check_dir/power_$label.rpt

write_figures $check_dir/power_$label.txt [list \
  ${label}_annotated_pct [format %.1f $annotated_pct] \
  ${label}_sequential_mw [format %.4f [expr {$sequential * 1e3}]] \
  ${label}_combinational_mw [format %.4f [expr {$combinational * 1e3}]] \
  ${label}_clock_mw [format %.4f [expr {$clock * 1e3}]] \
  ${label}_macro_mw [format %.4f [expr {$macro * 1e3}]] \
  ${label}_cell_power_mw [format %.4f [expr {$cells * 1e3}]]]
puts [format "CHECK PASS power: %s standard-cell power %.4f mW" $label [expr {$cells * 1e3}]]
