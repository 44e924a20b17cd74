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

# PARASITICS
# Each reading gives the setup scenes its SS file and the hold scenes its FF file.
set scene_corners {slow SS shift_slow SS fast FF shift_fast FF}

proc read_reading {label} {
  global scene_corners
  foreach {scene corner} $scene_corners {
    read_spef -corner $scene $::env(CORRELATE_[string toupper $label]_${corner}_SPEF)
  }
}

# ENDPOINTS
# The worst ten setup ends at SS and hold ends at FF in each mode, by each reading of the parasitics.
set checks {func setup slow max func hold fast min shift setup shift_slow max shift hold shift_fast min}

proc worst_ends {scene side count} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -corner $scene -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]
}

proc end_pins {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    set pins [get_ports $pin_name]
  }
  return $pins
}

# An end can have paths in several groups (a reset's max delay beside its clock), and the worst of them counts.
proc end_slack {scene side pin_name} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $side -corner $scene -to [end_pins $pin_name] -group_path_count 1] {
    lappend slacks [get_property $path_end slack]
  }
  if {![llength $slacks]} {
    error "no $side path ends at $pin_name in scene $scene"
  }
  tcl::mathfunc::min {*}$slacks
}

# The flow's reading counts the hold offset of the SRAM inputs, as its stages do, and sign-off's does not.
set readings {}
foreach {label offset} {flow 1 signoff 0} {
  read_reading $label
  report_scene_slacks "with the $label parasitics" $offset
  if {$offset} {
    sram_hold_offset set
  }
  foreach {mode check scene side} $checks {
    dict set readings $label "$mode $check" [worst_ends $scene $side 10]
  }
  if {$offset} {
    sram_hold_offset unset
  }
}

# SCAN LINKS IN SHIFT MODE
# Every scan input must have a shift path with a clock at both corners. A timer that stops the clock at a kit
# clock gate whose test enable is held at 1 leaves the flops behind it untimed, and the count shows it.
set scan_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend scan_pins [get_pins [$inst getName]/SI]
  }
}
set timed {}
foreach {scene side} {shift_slow max shift_fast min} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -corner $scene -to $scan_pins \
                      -group_path_count [llength $scan_pins] -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path_end endpoint]] 1
  }
  lappend timed [dict size $ends]
}
puts "scan links timed in shift mode: [lindex $timed 0] at SS, [lindex $timed 1] at FF, of [llength $scan_pins] scan inputs"
set untimed [expr {[llength $scan_pins] - min([lindex $timed 0], [lindex $timed 1])}]
if {![llength $scan_pins] || $untimed} {
  error "$untimed of [llength $scan_pins] scan inputs have no shift-mode path with a clock"
}

# SLACK OF EVERY LISTED END BY BOTH READINGS
# The signoff parasitics are in place from the loop, so they are read first.
set ends {}
foreach label {flow signoff} {
  foreach {mode check scene side} $checks {
    foreach end [dict get $readings $label "$mode $check"] {
      if {![dict exists $ends "$mode $check"] || [lindex $end 0] ni [dict get $ends "$mode $check"]} {
        dict lappend ends "$mode $check" [lindex $end 0]
      }
    }
  }
}
set table {}
foreach label {signoff flow} {
  if {$label eq "flow"} {
    read_reading flow
    sram_hold_offset set
  }
  foreach {mode check scene side} $checks {
    foreach pin_name [dict get $ends "$mode $check"] {
      dict set table "$mode $check" $pin_name $label [end_slack $scene $side $pin_name]
    }
  }
  if {$label eq "flow"} {
    sram_hold_offset unset
  }
  set report $out_dir/worst_paths_${label}_parasitics.rpt
  file delete $report
  foreach {mode check scene side} $checks {
    set pin_name [lindex [lindex [dict get $readings signoff "$mode $check"] 0] 0]
    report_checks -path_delay $side -corner $scene -to [end_pins $pin_name] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 >> $report
  }
}

set file [open $out_dir/endpoints.tsv w]
puts $file "mode\tcheck\tendpoint\tflow_ps\tsignoff_parasitics_ps"
foreach {mode check scene side} $checks {
  dict for {pin_name values} [dict get $table "$mode $check"] {
    puts $file [join [list $mode $check $pin_name [format %.2f [dict get $values flow]] \
                        [format %.2f [dict get $values signoff]]] "\t"]
  }
}
close $file
puts "correlation written to $out_dir"
