set check_name view_readback
source [file join [file dirname [info script]] read_layout.tcl]

set step [check_env READBACK_STEP]
set corner [check_env READBACK_CORNER]
set tolerance [check_env READBACK_TOLERANCE 5.0]

# PORT GROUPS
# A group is a bus, or a single port. Each one gets its worst setup and hold slack, and an output group also
# its latest and earliest arrival, which is the clock-to-output time since every clock edge is at 0.
proc port_groups {} {
  set groups [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    regsub {\[[0-9]+\]$} $name {} group
    dict lappend groups $group $port
  }
  return $groups
}

proc worst_end {delay ports direction} {
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path_end [find_timing_paths $from_to $ports -path_delay $delay -group_path_count 1 \
                      -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [dict get $worst slack]} {
      set worst [dict create slack [$path_end slack] arrival [$path_end data_arrival_time] \
        path_delay [$path_end is_path_delay]]
    }
  }
  return $worst
}

proc figure {value} {
  return [format %.2f [sta::time_sta_ui $value]]
}

proc write_port_figures {file} {
  set channel [open $file w]
  puts $channel [join {group direction ports kind setup hold c2o_max c2o_min} "\t"]
  dict for {group ports} [port_groups] {
    set direction [get_property [lindex $ports 0] direction]
    if {$direction in {input output}} {
      set ends [dict create]
      foreach delay {max min} {
        dict set ends $delay [worst_end $delay $ports $direction]
      }
      set kind none
      set row [list $group $direction [llength $ports]]
      set figures {}
      foreach delay {max min} {
        set worst [dict get $ends $delay]
        if {$worst eq ""} {
          lappend figures -
          continue
        }
        set kind [expr {[dict get $worst path_delay] ? "path_delay" : "clocked"}]
        lappend figures [figure [dict get $worst slack]]
      }
      foreach delay {max min} {
        set worst [dict get $ends $delay]
        lappend figures [expr {$direction eq "output" && $worst ne "" ? [figure [dict get $worst arrival]] : "-"}]
      }
      puts $channel [join [concat $row $kind $figures] "\t"]
      puts "ports $group $direction $kind $figures"
    }
  }
  close $channel
}

# CONSTRAINTS
# The views were written from the functional constraints without set_driving_cell, so both sides read that
# copy. It is read before the clocks are propagated, so that the port budgets count from the clock edge at the
# clk pin on both sides: a wrapper around the view has no registers for the mean clock arrival.
proc view_constraint_lines {} {
  set source [open [need_file [check_env FUNC_SDC]]]
  set lines [split [read $source] "\n"]
  close $source
  return [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
}

proc read_view_constraints {} {
  set sdc $::check_dir/func_no_driving_cell.sdc
  set copy [open $sdc w]
  puts $copy [join [view_constraint_lines] "\n"]
  close $copy
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "read $sdc"
}

# VIEW
# The wrapper holds one instance of the view with every port brought out. The timer needs the technology LEF
# and the block's abstract to link it, so the abstract is loaded here as well.
if {$step eq "view"} {
  set cell [check_env VIEW_CELL hornsea_dqc]
  read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
  read_lef [need_file [check_env VIEW_LEF]]
  read_liberty [need_file [check_env VIEW_LIB]]
  read_verilog [need_file [check_env VIEW_WRAPPER]]
  link_design [check_env VIEW_TOP ${cell}_wrapper]

  # The abstract and the timing view must have the same pins.
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    check_fail "the abstract has no macro $cell"
  }
  set lef_pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue } else { $mterm getName }
  }]]
  set lib_pins [lsort [lmap pin [get_lib_pins */$cell/*] {
    if {[$pin is_bus]} { continue } else { get_name $pin }
  }]]
  set only_lef [lmap pin $lef_pins { if {$pin in $lib_pins} { continue } else { set pin } }]
  set only_lib [lmap pin $lib_pins { if {$pin in $lef_pins} { continue } else { set pin } }]
  if {[llength $only_lef] || [llength $only_lib]} {
    check_fail "pins only in the abstract: [lrange $only_lef 0 4], only in the timing view: [lrange $only_lib 0 4]"
  }
  puts "abstract and timing view agree on [llength $lef_pins] pins"

  read_view_constraints

  # The arcs of the view hold the tables' delays without the block's derates, so the constraints' global derate
  # applies to the view cell as it does to the cells of the block, and as a chip's would.
  write_port_figures [check_env READBACK_OUTPUT]

  # BALANCED TREE
  # A chip that balances its clock to the block's registers clocks its own port registers at their mean arrival.
  # The view is timed again with every port budget on a virtual clock of the same waveform, whose source latency
  # is the block step's mean insertion at this corner. These figures are reported and not compared.
  set insertion_file [need_file [check_env READBACK_INSERTION]]
  set channel [open $insertion_file]
  if {[split [gets $channel] "\t"] ne {clock insertion}} {
    check_fail "$insertion_file does not begin with the header clock, insertion"
  }
  set insertion [dict create]
  while {[gets $channel line] >= 0} {
    set row [split $line "\t"]
    if {[llength $row] != 2 || ![string is double -strict [lindex $row 1]]} {
      check_fail "cannot read the line \"$line\" of $insertion_file"
    }
    dict set insertion {*}$row
  }
  close $channel

  set clocks [lmap clock [all_clocks] { if {[$clock is_virtual]} { continue } else { get_name $clock } }]
  if {[lsort $clocks] ne [lsort [dict keys $insertion]]} {
    check_fail "the view has the clocks [lsort $clocks] but $insertion_file has [lsort [dict keys $insertion]]"
  }
  set virtual {}
  foreach name $clocks {
    set clock [get_clocks $name]
    set latency [dict get $insertion $name]
    if {$latency <= 0} {
      check_fail "the mean insertion of $name is $latency ps"
    }
    set waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
    create_clock -name balanced_$name -period [sta::time_sta_ui [$clock period]] -waveform $waveform
    set_clock_latency -source $latency [get_clocks balanced_$name]
    lappend virtual balanced_$name
    puts "balanced_$name: source latency $latency ps"
  }

  set text [join [view_constraint_lines] "\n"]
  if {[regsub -all {\[at_mean_arrival\s+(\w+)\]} $text {[list -clock balanced_\1]} text] == 0} {
    check_fail "[check_env FUNC_SDC] sets no port budget with at_mean_arrival"
  }
  set sdc $check_dir/func_balanced.sdc
  set copy [open $sdc w]
  puts $copy $text
  close $copy
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [get_clocks $clocks]
  puts "read $sdc"

  # The copy is read over the first reading's constraints. A port delay left on a real clock would give back the
  # clock-pin figure, so every one must name a virtual clock.
  set written $check_dir/func_balanced_written.sdc
  write_sdc $written
  set channel [open $written]
  set delays 0
  while {[gets $channel line] >= 0} {
    if {![regexp {^set_(input|output)_delay\M} $line]} {
      continue
    }
    incr delays
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> name] || $name ni $virtual} {
      check_fail "a port budget is not on a virtual clock after the balanced reading: $line"
    }
  }
  close $channel
  if {$delays == 0} {
    check_fail "no port budget in $written"
  }
  write_port_figures [check_env READBACK_BALANCED]
  puts "CHECK PASS view_readback: view figures at $corner"
  exit 0
}

# BLOCK
if {$step eq "block"} {
  set insertion_output [check_env READBACK_INSERTION]
  read_cells
  read_corners [list $corner]
  read_final_def
  check_linked
  read_parasitics
  read_view_constraints

  # The block's own sign-off counts the port budgets from this arrival, where the figures here count from 0.
  # The view step takes it as the insertion of a balanced tree.
  set channel [open $insertion_output w]
  puts $channel [join {clock insertion} "\t"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrival [format %.2f [mean_clock_arrival $name]]
    puts "mean clock arrival $name $arrival ps"
    puts $channel [join [list $name $arrival] "\t"]
  }
  close $channel
  write_port_figures [check_env READBACK_OUTPUT]
  puts "CHECK PASS view_readback: block figures at $corner"
  exit 0
}

# COMPARISON
# A view that reads better than the block by more than the tolerance would let the chip pass what the block
# fails: more setup or hold slack, an earlier latest clock-to-output or a later earliest one. A group that
# the block times by its clock and the view does not time at all is a hole in the view.
if {$step ne "compare"} {
  check_fail "READBACK_STEP is $step, not view, block or compare"
}

proc read_figures {file} {
  set channel [open [need_file $file]]
  set header [split [gets $channel] "\t"]
  set rows [dict create]
  while {[gets $channel line] >= 0} {
    set row [split $line "\t"]
    if {[llength $row] != [llength $header]} {
      check_fail "cannot read the line \"$line\" of $file"
    }
    foreach key $header value $row {
      dict set rows [lindex $row 0] $key $value
    }
  }
  close $channel
  if {[dict size $rows] == 0} {
    check_fail "no port groups in $file"
  }
  return $rows
}

set view [read_figures [check_env READBACK_VIEW]]
set block [read_figures [check_env READBACK_BLOCK]]
set better_sign {setup 1 hold 1 c2o_max -1 c2o_min 1}
set failures {}
set table [open [check_env READBACK_OUTPUT] w]
puts $table [join {corner group direction kind figure view block difference result} "\t"]
foreach group [lsort [dict keys [dict merge $view $block]]] {
  if {![dict exists $view $group] || ![dict exists $block $group]} {
    lappend failures "$group is in one side only"
    puts $table [join [list $corner $group - - - - - - FAIL] "\t"]
    continue
  }
  set ours [dict get $view $group]
  set theirs [dict get $block $group]
  set direction [dict get $theirs direction]
  set kind [dict get $theirs kind]
  foreach figure {setup hold c2o_max c2o_min} {
    set view_value [dict get $ours $figure]
    set block_value [dict get $theirs $figure]
    if {$view_value eq "-" && $block_value eq "-"} {
      continue
    }
    if {$block_value eq "-"} {
      set difference -
      set result "view only"
    } elseif {$view_value eq "-"} {
      set difference -
      if {$kind eq "path_delay"} {
        # A path delay inside the block from a port to its synchronizers has no clock at the port, so the
        # view can hold no arc for it.
        set result "block only, path delay"
      } else {
        set result FAIL
        lappend failures "$group $figure is timed in the block only"
      }
    } else {
      set difference [format %.2f [expr {$view_value - $block_value}]]
      set result PASS
      if {[dict get $better_sign $figure] * $difference > $tolerance} {
        set result FAIL
        lappend failures "$group $figure reads [format %.2f [expr {abs($difference)}]] ps better in the view"
      }
    }
    puts $table [join [list $corner $group $direction $kind $figure $view_value $block_value $difference $result] "\t"]
  }
}
close $table
foreach failure $failures {
  puts "fault $corner: $failure"
}
if {[llength $failures]} {
  check_fail "[llength $failures] figures of the $corner view read better than the block, or are missing"
}
puts "CHECK PASS view_readback: the $corner view reads no better than the block"
