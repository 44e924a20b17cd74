set check_name clock_report
source [file join [file dirname [info script]] read_layout.tcl]

set mode [check_env CHECK_MODE]
set corner [check_env CHECK_CORNER]
read_cells
read_corners [list $corner]
read_final_def
check_linked
read_parasitics
read_mode [check_env CHECK_SDC]
set label ${mode}_$corner

# The timer passes no rising edge through a kit clock gate whose test enable is held at 1, although the cell
# then passes every edge. The tree of the shift mode is therefore measured with scan_en left free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# SLEW LIMITS
# The SDC may bound the slew of clock paths per clock. Its limits are read back from the
# constraints as the timer holds them, so that variables and expressions in the SDC are resolved.
set written_sdc $check_dir/clock_report_$label.sdc
write_sdc $written_sdc
set clock_slew_limit [dict create]
set channel [open $written_sdc r]
while {[gets $channel line] >= 0} {
  if {![string match "set_max_transition*" $line]} {
    continue
  }
  if {[regexp {^set_max_transition\s+-clock_path\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> limit names]} {
    foreach name $names {
      dict set clock_slew_limit $name $limit
    }
  } elseif {[string match "*-clock_path*" $line]} {
    close $channel
    check_fail "cannot read the clock-path limit in \"$line\""
  }
}
close $channel

# CLOCK TREE
# Every pin on a net of the clock network belongs to the tree. The insertion delay is read at the
# sinks, the clock pins of registers and macros. Dummy loads of the tree builder are not sinks.
set tree_pins {}
set sink_pins {}
set clock_nets [sta::find_all_clk_nets]
if {[llength $clock_nets] == 0} {
  check_fail "the timer finds no clock network"
}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      check_fail "the timer has no pin $name"
    }
    lappend tree_pins $pin
    if {[$iterm isInputSignal] && ([get_property $pin is_register_clock] || [[$inst getMaster] isBlock])} {
      lappend sink_pins $pin
    }
  }
  foreach bterm [$net getBTerms] {
    lappend tree_pins [sta::find_pin [$bterm getName]]
  }
}

# INSERTION DELAY AND SKEW
# Every sink takes the rising edge. A sink that no rising edge reaches cannot be measured.
set figures {}
set clocks_seen [dict create]
set unreached {}
set sink_slew [dict create]
foreach pin $sink_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e12} {
    lappend unreached [get_full_name $pin]
    continue
  }
  set slew [get_property $pin slew_max]
  foreach clock $clocks {
    set clock_name [get_name $clock]
    dict lappend clocks_seen $clock_name $arrival
    if {![dict exists $sink_slew $clock_name] || $slew > [lindex [dict get $sink_slew $clock_name] 0]} {
      dict set sink_slew $clock_name [list $slew [get_full_name $pin]]
    }
  }
}
if {[dict size $clocks_seen] == 0} {
  check_fail "no clock reaches a register or macro"
}
foreach clock [lsort [dict keys $clocks_seen]] {
  set arrivals [lsort -real [dict get $clocks_seen $clock]]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  lappend figures \
    ${label}_${clock}_sinks [llength $arrivals] \
    ${label}_${clock}_insertion_min_ps [format %.1f [lindex $arrivals 0]] \
    ${label}_${clock}_insertion_mean_ps [format %.1f $mean] \
    ${label}_${clock}_insertion_max_ps [format %.1f [lindex $arrivals end]] \
    ${label}_${clock}_global_skew_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]] \
    ${label}_${clock}_sink_slew_max_ps [format %.1f [lindex [dict get $sink_slew $clock] 0]]
  puts "worst sink slew of $clock: [format %.1f [lindex [dict get $sink_slew $clock] 0]] ps at\
    [lindex [dict get $sink_slew $clock] 1]"
}

# TREE CELLS
# A tree cell drives a net of the clock network. Cells that are neither buffers, inverters nor
# integrated clock gates are counted apart and listed by master, so that none is dropped unseen.
set tree_cells [dict create]
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tree_cells [[$iterm getInst] getName] $iterm
    }
  }
}
set cell_counts [dict create]
set other_masters [dict create]
dict for {name iterm} $tree_cells {
  set master [[[$iterm getInst] getMaster] getName]
  set library_cell [sta::find_liberty_cell $master]
  if {$library_cell eq "NULL" || $library_cell eq ""} {
    check_fail "no Liberty view for the tree cell $name ($master)"
  }
  if {[get_property $library_cell is_buffer]} {
    set kind buffers
  } elseif {[get_property $library_cell is_inverter]} {
    set kind inverters
  } elseif {[string match ICG* $master]} {
    set kind clock_gates
  } else {
    set kind other_cells
    dict incr other_masters $master
  }
  set clocks [get_property [sta::find_pin "$name/[[$iterm getMTerm] getName]"] clocks]
  if {[llength $clocks] == 0} {
    dict incr cell_counts [list none $kind]
  }
  foreach clock $clocks {
    dict incr cell_counts [list [get_name $clock] $kind]
  }
}
foreach clock [lsort [dict keys $clocks_seen]] {
  foreach kind {buffers inverters clock_gates other_cells} {
    set count 0
    if {[dict exists $cell_counts [list $clock $kind]]} {
      set count [dict get $cell_counts [list $clock $kind]]
    }
    lappend figures ${label}_${clock}_tree_$kind $count
  }
}
set unclocked 0
foreach kind {buffers inverters clock_gates other_cells} {
  if {[dict exists $cell_counts [list none $kind]]} {
    incr unclocked [dict get $cell_counts [list none $kind]]
  }
}
lappend figures ${label}_tree_cells_without_clock $unclocked
dict for {master count} $other_masters {
  puts "other tree cell: $master, $count"
}

# The timer's skew between launching and capturing registers of a path, in seconds.
foreach check {setup hold} {
  set skew [sta::worst_clk_skew_cmd $check 0]
  lappend figures ${label}_${check}_skew_ps [format %.1f [expr {$skew * 1e12}]]
}

# CLOCK SLEW
set worst_slew 0.0
set worst_pin ""
set over {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {[dict exists $clock_slew_limit $clock_name] && $slew > [dict get $clock_slew_limit $clock_name]} {
      lappend over [format "%s %.1f ps (limit %s, clock %s)" [get_full_name $pin] $slew \
        [dict get $clock_slew_limit $clock_name] $clock_name]
    }
  }
}
lappend figures \
  ${label}_sinks_without_rising_edge [llength $unreached] \
  ${label}_tree_pins [llength $tree_pins] \
  ${label}_clock_slew_max_ps [format %.1f $worst_slew] \
  ${label}_clock_slew_over_limit [llength $over]

write_figures $check_dir/clock_report_$label.txt $figures
puts "worst clock slew: [format %.1f $worst_slew] ps at $worst_pin"
if {[dict size $clock_slew_limit] == 0} {
  puts "the $mode constraints set no clock-path slew limit"
}
dict for {clock limit} $clock_slew_limit {
  puts "clock-path slew limit of $clock: $limit ps"
}
foreach line [lrange $over 0 19] {
  puts "over: $line"
}
foreach pin [lrange $unreached 0 4] {
  puts "no rising clock edge at $pin"
}
if {[llength $unreached]} {
  check_fail "[llength $unreached] clock sinks get no rising clock edge in $mode at $corner"
}
if {[llength $over]} {
  check_fail "[llength $over] clock-tree pins are over their slew limit in $mode at $corner"
}
puts "CHECK PASS clock_report: $mode at $corner, [llength $tree_pins] tree pins"
