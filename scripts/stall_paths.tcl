set check_name stall_paths
source [file join [file dirname [info script]] read_layout.tcl]

set corner [check_env CHECK_CORNER]
set sdc [need_file [check_env CHECK_SDC]]
read_cells
read_corners [list $corner]
read_final_def
check_linked
read_parasitics

# PATH GROUPS
# The freeze starts at the registered TREADY and TVALID copies of the stall control, and the raw
# TREADY at its port. Each group is timed to every endpoint that it reaches.
set freeze_pattern [check_env STALL_CELLS u_stall.*]
set tready_port [check_env STALL_PORT m_axis_q_tready]

proc path_starts {group} {
  global freeze_pattern tready_port
  if {$group eq "freeze"} {
    set cells {}
    foreach cell [all_registers -cells] {
      if {[string match $freeze_pattern [get_full_name $cell]]} {
        lappend cells $cell
      }
    }
    return $cells
  }
  return [get_ports -quiet $tready_port]
}

# The scan input of the next flop in a chain is a link of the chain, not a stall path.
proc is_scan_input {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return 0
  }
  set iterm [sta::sta_to_db_pin $pin]
  return [expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]}]
}

# One path for each pair of start point and endpoint, setup or hold. Start points are timed one at a
# time, so that an exception that covers only some of them still shows. Path ends last only until the
# next search, so their figures are copied out at once.
proc path_ends {group check} {
  set starts [path_starts $group]
  if {[llength $starts] == 0} {
    check_fail "no start point for the $group paths"
  }
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [dict create]
  foreach start $starts {
    foreach path_end [find_timing_paths -from $start -path_delay $delay -unconstrained \
                        -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [$path_end pin]
      if {[is_scan_input $pin]} {
        dict incr ::scan_links "$group $check"
        continue
      }
      dict set ends "[get_full_name $start] -> [get_full_name $pin]" [dict create \
        start $start pin $pin slack [$path_end slack] required [$path_end data_required_time] \
        unconstrained [$path_end is_unconstrained] path_delay [$path_end is_path_delay]]
    }
  }
  return $ends
}

# WITHOUT EXCEPTIONS
# The constraints are read once with their exception commands turned into no-ops, and every path of
# the two groups is recorded. They are then read in full. An exception that covers one of these paths
# shows as an endpoint that is lost or whose required time moves.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
foreach command $exception_commands {
  rename $command ::kept_$command
  proc $command {args} {}
}
read_mode $sdc
set plain [dict create]
foreach group {freeze tready} {
  foreach check {setup hold} {
    dict set plain $group $check [path_ends $group $check]
  }
}
foreach command $exception_commands {
  rename $command {}
  rename ::kept_$command $command
}

# WITH EXCEPTIONS
set scan_links [dict create]
read_mode $sdc
set figures {}
set faults {}
foreach group {freeze tready} {
  foreach check {setup hold} {
    set ends [path_ends $group $check]
    set without [dict get $plain $group $check]
    if {[dict size $without] == 0 || [dict size $ends] == 0} {
      check_fail "the $group group has no $check path at $corner"
    }

    # Exceptions
    dict for {pair plain_path} $without {
      if {[dict get $plain_path unconstrained]} {
        lappend faults "$group $check $pair has no timing check"
        continue
      }
      if {![dict exists $ends $pair]} {
        lappend faults "$group $check $pair is removed by an exception"
        continue
      }
      set path [dict get $ends $pair]
      if {[dict get $path unconstrained] || [dict get $path path_delay]
          || abs([dict get $path required] - [dict get $plain_path required]) > 1e-13} {
        lappend faults "$group $check $pair is changed by an exception"
      }
    }

    # Worst slack
    set worst ""
    dict for {pair path} $ends {
      if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
        set worst $path
        set worst_pair $pair
      }
    }

    # Endpoint kinds: clock-gate enables, SRAM pins, register inputs and ports
    set kinds [dict create gate 0 sram 0 register 0 port 0]
    set endpoints [dict create]
    dict for {pair path} $ends {
      dict set endpoints [get_full_name [dict get $path pin]] [dict get $path pin]
    }
    dict for {name pin} $endpoints {
      if {[sta::Pin_is_top_level_port $pin]} {
        dict incr kinds port
        continue
      }
      set master [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        dict incr kinds gate
      } elseif {[string match fakeram* $master]} {
        dict incr kinds sram
      } else {
        dict incr kinds register
      }
    }

    set label ${group}_${check}_$corner
    set links [expr {[dict exists $scan_links "$group $check"] ? [dict get $scan_links "$group $check"] : 0}]
    lappend figures \
      ${label}_start_points [llength [path_starts $group]] \
      ${label}_endpoints [dict size $endpoints] \
      ${label}_gate_enables [dict get $kinds gate] \
      ${label}_sram_pins [dict get $kinds sram] \
      ${label}_register_pins [dict get $kinds register] \
      ${label}_ports [dict get $kinds port] \
      ${label}_scan_links_left_out $links \
      ${label}_worst_slack_ps [format %.1f [expr {[dict get $worst slack] * 1e12}]]
    puts [format "worst %s %s slack at %s: %.1f ps, %s" $group $check $corner \
      [expr {[dict get $worst slack] * 1e12}] $worst_pair]
    report_checks -from [dict get $worst start] -to [dict get $worst pin] \
      -path_delay [expr {$check eq "setup" ? "max" : "min"}] -format full_clock_expanded \
      > $check_dir/stall_paths_${label}.rpt
  }
}

# RESULT
write_figures $check_dir/stall_paths_$corner.txt $figures
foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {[llength $faults]} {
  check_fail "[llength $faults] stall paths are covered by an exception or unchecked at $corner"
}
set negative {}
foreach {name value} $figures {
  if {[string match *_worst_slack_ps $name] && $value < 0} {
    lappend negative "$name $value"
  }
}
if {[llength $negative]} {
  check_fail "negative slack at $corner: [join $negative {, }]"
}
puts "CHECK PASS stall_paths: no exception covers the stall paths, and every slack is met at $corner"
