set check_name stall_paths
source [file join [file dirname [info script]] read_layout.tcl]

set corner [check_env CHECK_CORNER]
set mode [check_env CHECK_MODE func]
set sdc [need_file [check_env CHECK_SDC]]
read_cells
read_corners [list $corner]
read_final_def
check_linked
read_parasitics

# The timer passes no rising edge through a kit clock gate whose test enable is held at 1, although the cell
# then passes every edge, so the flops behind a gate would have no clock in shift mode. scan_en is therefore
# left free there, as in the clock report.
proc read_constraints {} {
  global sdc mode
  read_mode $sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
}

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

# FANOUT
proc output_pins {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# The input pins that output pins reach through buffers and inverters.
proc reached_inputs {outputs} {
  set nets {}
  foreach iterm $outputs {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  set inputs {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        foreach output [output_pins $inst] {
          if {[$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend inputs $iterm
      }
    }
  }
  return $inputs
}

# SRAM CLOCK GATES
# A clock gate is an SRAM gate when its output reaches the clock pin of a macro, directly or through the
# buffers and inverters of the tree. The enable of each one is kept with the macros that it gates.
proc sram_gate_enables {} {
  set enables [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set macros {}
    foreach iterm [reached_inputs [output_pins $inst]] {
      set sink [$iterm getInst]
      if {[string match fakeram* [[$sink getMaster] getName]] && [[$iterm getMTerm] getName] eq "clk"} {
        lappend macros [$sink getName]
      }
    }
    if {[llength $macros]} {
      dict set enables [get_full_name [sta::find_pin [$inst getName]/ENA]] $macros
    }
  }
  return $enables
}
set sram_gates [sram_gate_enables]
if {[dict size $sram_gates]} {
  puts "sram gates: [dict size $sram_gates] clock gates in front of [llength [concat {*}[dict values $sram_gates]]] macros"
  dict for {enable macros} $sram_gates {
    puts "sram gate enable $enable for [join $macros {, }]"
  }
} else {
  puts "sram gates: none in this layout, so the sram_gate_enable kind is absent"
}

# ENDPOINT KINDS
# Register pins are the data input (D) and the scan input (SI), which the next flop of a chain takes from
# a stall register. SRAM enables are the chip and write enables. The enables of the SRAM gates are kept
# apart from those of the other clock gates.
set endpoint_kinds {register_d register_si register_other gate_enable gate_test sram_gate_enable sram_enable \
  sram_other port}

proc endpoint_kind {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[[$iterm getInst] getMaster] getName]
  set terminal [[$iterm getMTerm] getName]
  if {[string match ICG* $master]} {
    if {$terminal ne "ENA"} {
      return gate_test
    }
    return [expr {[dict exists $::sram_gates [get_full_name $pin]] ? "sram_gate_enable" : "gate_enable"}]
  }
  if {[string match fakeram* $master]} {
    return [expr {$terminal in {ce_in we_in} ? "sram_enable" : "sram_other"}]
  }
  switch -- $terminal {
    D {return register_d}
    SI {return register_si}
  }
  return register_other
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
      dict set ends "[get_full_name $start] -> [get_full_name $pin]" [dict create \
        start $start pin $pin slack [$path_end slack] required [$path_end data_required_time] \
        unconstrained [$path_end is_unconstrained] path_delay [$path_end is_path_delay]]
    }
  }
  return $ends
}

# SCAN LINKS
# The scan inputs that each freeze start point reaches through the chain, past the hold buffers of the link,
# are read from the database. A search drops an endpoint that has no clock, so only this list shows it.
proc scan_links {} {
  set links {}
  foreach start [path_starts freeze] {
    foreach iterm [reached_inputs [output_pins [sta::sta_to_db_inst $start]]] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend links "[get_full_name $start] -> [get_full_name [sta::find_pin [[$iterm getInst] getName]/SI]]"
      }
    }
  }
  return $links
}
set links [scan_links]
if {$mode eq "shift" && [llength $links] == 0} {
  check_fail "no freeze start point drives a scan input"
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
read_constraints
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
# A path that has no timing check with or without exceptions is not covered by one. In functional mode
# that is a fault, except at a scan input, which scan_en at 0 leaves unused. The kit's scan flop keeps a
# check on both data inputs whatever scan_en is, so both are timed in both modes. In shift mode every scan
# link must be timed.
read_constraints
set figures {}
set faults {}
set unreached {}
set table {}
foreach group {freeze tready} {
  foreach check {setup hold} {
    set ends [path_ends $group $check]
    set without [dict get $plain $group $check]
    if {[dict size $without] == 0 || [dict size $ends] == 0} {
      check_fail "the $group group has no $check path in $mode mode at $corner"
    }

    # Exceptions
    set untimed [dict create]
    dict for {pair plain_path} $without {
      set kind [endpoint_kind [dict get $plain_path pin]]
      if {![dict exists $ends $pair]} {
        lappend faults "$group $check $pair is removed by an exception"
        continue
      }
      set path [dict get $ends $pair]
      if {[dict get $plain_path unconstrained]} {
        if {![dict get $path unconstrained]} {
          lappend faults "$group $check $pair gains a check from an exception"
        } elseif {$mode eq "func" && $kind ne "register_si"} {
          lappend faults "$group $check $pair has no timing check"
        } else {
          dict set untimed [get_full_name [dict get $path pin]] $kind
        }
        continue
      }
      if {[dict get $path unconstrained] || [dict get $path path_delay]
          || abs([dict get $path required] - [dict get $plain_path required]) > 1e-13} {
        lappend faults "$group $check $pair is changed by an exception"
      }
    }

    # Scan links
    if {$group eq "freeze" && $mode eq "shift"} {
      foreach link $links {
        if {![dict exists $ends $link] || [dict get $ends $link unconstrained]} {
          lappend faults "$group $check scan link $link is not timed"
        }
      }
    }

    # Worst slack of each endpoint over its start points
    set endpoints [dict create]
    dict for {pair path} $ends {
      set name [get_full_name [dict get $path pin]]
      if {[dict exists $untimed $name]} {
        continue
      }
      if {![dict exists $endpoints $name] || [dict get $path slack] < [dict get $endpoints $name slack]} {
        dict set endpoints $name [dict merge $path [dict create pair $pair]]
      }
    }
    if {[dict size $endpoints] == 0} {
      check_fail "the $group group has no timed $check endpoint in $mode mode at $corner"
    }

    # SRAM gate enables
    if {$group eq "freeze"} {
      foreach enable [dict keys $sram_gates] {
        if {![dict exists $endpoints $enable]} {
          lappend unreached [list $check $enable]
        }
      }
    }

    # Endpoints and worst slack by kind
    set label ${group}_${check}_${mode}_$corner
    foreach kind $::endpoint_kinds {
      set count($kind) 0
      set untimed_count($kind) 0
      set worst($kind) ""
    }
    dict for {name kind} $untimed {
      incr untimed_count($kind)
    }
    set worst_all ""
    dict for {name path} $endpoints {
      set kind [endpoint_kind [dict get $path pin]]
      incr count($kind)
      if {$worst($kind) eq "" || [dict get $path slack] < [dict get $worst($kind) slack]} {
        set worst($kind) $path
      }
      if {$worst_all eq "" || [dict get $path slack] < [dict get $worst_all slack]} {
        set worst_all $path
      }
    }
    if {$group eq "freeze"} {
      lappend figures ${label}_scan_links [llength $links] ${label}_sram_gates [dict size $sram_gates]
    }
    lappend figures ${label}_start_points [llength [path_starts $group]] \
      ${label}_endpoints [dict size $endpoints] ${label}_untimed_endpoints [dict size $untimed]
    foreach kind $::endpoint_kinds {
      set slack_ps [expr {$worst($kind) eq "" ? "-" : [format %.1f [expr {[dict get $worst($kind) slack] * 1e12}]]}]
      if {$kind eq "sram_gate_enable" && [dict size $sram_gates] == 0} {
        set slack_ps absent
      }
      if {$count($kind) || $untimed_count($kind)} {
        lappend figures ${label}_${kind}_endpoints $count($kind) ${label}_${kind}_untimed $untimed_count($kind)
        if {$slack_ps ne "-"} {
          lappend figures ${label}_${kind}_worst_slack_ps $slack_ps
        }
      }
      lappend table [format "%-7s %-6s %-6s %-6s %-16s %6d %8s %8d" \
        $group $check $mode $corner $kind $count($kind) $slack_ps $untimed_count($kind)]
    }
    lappend figures ${label}_worst_slack_ps [format %.1f [expr {[dict get $worst_all slack] * 1e12}]]
    puts [format "worst %s %s slack in %s mode at %s: %.1f ps, %s" $group $check $mode $corner \
      [expr {[dict get $worst_all slack] * 1e12}] [dict get $worst_all pair]]
    report_checks -from [dict get $worst_all start] -to [dict get $worst_all pin] \
      -path_delay [expr {$check eq "setup" ? "max" : "min"}] -format full_clock_expanded \
      > $check_dir/stall_paths_${label}.rpt
  }
}

# RESULT
# Slack is in ps. A dash marks a kind with no timed endpoint, and absent marks the SRAM gate enables of a
# layout without SRAM gates.
write_figures $check_dir/stall_paths_${mode}_$corner.txt $figures
set channel [open $check_dir/stall_paths_${mode}_$corner.table w]
foreach line $table {
  puts $channel $line
  puts "endpoints $line"
}
close $channel
foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
foreach miss [lrange $unreached 0 19] {
  puts "fault: no timed freeze [lindex $miss 0] path reaches SRAM gate enable [lindex $miss 1]"
}
if {[llength $faults]} {
  check_fail "[llength $faults] stall paths are covered by an exception or unchecked in $mode mode at $corner"
}
if {[llength $unreached]} {
  set missed [lsort -unique [lmap miss $unreached {lindex $miss 1}]]
  check_fail "[llength $missed] of [dict size $sram_gates] SRAM gate enables are reached by no timed freeze path\
    in $mode mode at $corner"
}
set negative {}
foreach {name value} $figures {
  if {[string match *_worst_slack_ps $name] && $value < 0} {
    lappend negative "$name $value"
  }
}
if {[llength $negative]} {
  check_fail "negative slack in $mode mode at $corner: [join $negative {, }]"
}
if {[dict size $sram_gates]} {
  puts "CHECK PASS stall_paths: no exception covers the stall paths, the freeze reaches all\
    [dict size $sram_gates] SRAM gate enables, and every slack is met in $mode mode at $corner"
} else {
  puts "CHECK PASS stall_paths: no exception covers the stall paths, and every slack is met in $mode mode at $corner"
}
