source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_design $::env(CORRELATE_DB)
read_constraints
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_SS_* fakeram*}] { get_name $lib }]]
define_scene shift_fast -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_FF_* fakeram*}] { get_name $lib }]]
set out_dir $::env(CORRELATE_DIR)
file mkdir $out_dir

# ENDPOINTS
# The worst ten setup ends at SS and hold ends at FF in the functional mode, by each reading of the parasitics.
proc worst_ends {scene side count} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -corner $scene -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]
}

proc end_slack {scene side pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $pin_name]
  }
  set paths [find_timing_paths -path_delay $side -corner $scene -to $pins -group_path_count 1]
  if {![llength $paths]} {
    error "no $side path ends at $pin_name in scene $scene"
  }
  get_property [lindex $paths 0] slack
}

# The flow's reading counts the hold offset of the SRAM inputs, as its stages do, and sign-off's does not.
set readings {}
foreach {label spef offset} [list flow $::env(CORRELATE_FLOW_SPEF) 1 signoff $::env(CORRELATE_SIGNOFF_SPEF) 0] {
  read_spef $spef
  report_scene_slacks "with the $label parasitics" $offset
  if {$offset} {
    sram_hold_offset set
  }
  dict set readings $label setup [worst_ends slow max 10]
  dict set readings $label hold [worst_ends fast min 10]
  if {$offset} {
    sram_hold_offset unset
  }
}

# SLACK OF EVERY LISTED END BY BOTH READINGS
# The signoff parasitics are in place from the loop, so they are read first.
set ends {setup {} hold {}}
foreach label {flow signoff} {
  foreach check {setup hold} {
    foreach end [dict get $readings $label $check] {
      if {[lindex $end 0] ni [dict get $ends $check]} {
        dict lappend ends $check [lindex $end 0]
      }
    }
  }
}
set table {}
foreach label {signoff flow} spef [list $::env(CORRELATE_SIGNOFF_SPEF) $::env(CORRELATE_FLOW_SPEF)] {
  if {$label eq "flow"} {
    read_spef $spef
    sram_hold_offset set
  }
  foreach {check scene side} {setup slow max hold fast min} {
    foreach pin_name [dict get $ends $check] {
      dict set table $check $pin_name $label [end_slack $scene $side $pin_name]
    }
  }
  if {$label eq "flow"} {
    sram_hold_offset unset
  }
  set report $out_dir/worst_paths_${label}_parasitics.rpt
  file delete $report
  foreach {check scene side} {setup slow max hold fast min} {
    set pin_name [lindex [lindex [dict get $readings signoff $check] 0] 0]
    set pins [get_pins -quiet $pin_name]
    if {![llength $pins]} {
      set pins [get_ports $pin_name]
    }
    report_checks -path_delay $side -corner $scene -to $pins -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 >> $report
  }
}

set file [open $out_dir/endpoints.tsv w]
puts $file "check\tendpoint\tflow_ps\tsignoff_parasitics_ps"
foreach check {setup hold} {
  dict for {pin_name values} [dict get $table $check] {
    puts $file "$check\t$pin_name\t[format %.2f [dict get $values flow]]\t[format %.2f [dict get $values signoff]]"
  }
}
close $file
puts "correlation written to $out_dir"
