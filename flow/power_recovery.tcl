# Sourced by eco.tcl on the routed layout, where POWER_RECOVERY is set. Cells on paths with slack to spare take
# their slower twin of lower threshold voltage, SLVT to LVT and LVT to RVT, a pass for each slack threshold. Cells
# on paths that end under the margin go back, until every path meets it. The clock network keeps its cells.
set recovery_margin 10
set recovery_thresholds {150 100 70 50 35 25 20}
set recovery_rounds 20

# CLOCK NETWORK
# Every cell from a clock port to the register, gate and macro clock pins.
set clock_cells [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $clock_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "power recovery: [dict size $clock_cells] cells on the clock network stay"

# TWINS
proc slower_twin {master_name} {
  if {[regexp {^(.+)_ASAP7_75t_SL$} $master_name -> base]} {
    set twin ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.+)_ASAP7_75t_L$} $master_name -> base]} {
    set twin ${base}_ASAP7_75t_R
  } else {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc cell_slack {inst} {
  set worst inf
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc setup_wns {} {
  sta::time_sta_ui [sta::worst_slack_cmd max]
}

proc vt_counts {} {
  array set count {L 0 SL 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt]} {
      incr count($vt)
    }
  }
  return "LVT $count(L), SLVT $count(SL), RVT $count(R)"
}

# SWAPS
puts "power recovery: before, [vt_counts], setup WNS [format %.1f [setup_wns]] ps"
set swapped [dict create]
foreach threshold $recovery_thresholds {
  set chosen {}
  foreach inst [$block getInsts] {
    if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set twin [slower_twin [[$inst getMaster] getName]]
    if {$twin eq "NULL"} {
      continue
    }
    set slack [cell_slack $inst]
    if {$slack ne "inf" && $slack >= $threshold} {
      lappend chosen [list $inst $twin]
    }
  }
  foreach entry $chosen {
    lassign $entry inst twin
    if {![dict exists $swapped [$inst getName]]} {
      dict set swapped [$inst getName] [$inst getMaster]
    }
    $inst swapMaster $twin
  }
  puts [format "power recovery: threshold %d ps, %d cells swapped, setup WNS %.1f ps" $threshold [llength $chosen] \
    [setup_wns]]
}

# PATHS UNDER THE MARGIN
# The swapped cells on each path that ends under the margin take back their first master.
for {set round 0} {$round < $recovery_rounds && [setup_wns] < $recovery_margin} {incr round} {
  set restored 0
  foreach path [find_timing_paths -path_delay max -slack_max $recovery_margin -group_path_count 10000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![dict exists $swapped [$inst getName]]} {
        continue
      }
      $inst swapMaster [dict get $swapped [$inst getName]]
      dict unset swapped [$inst getName]
      incr restored
    }
  }
  puts [format "power recovery: round %d, %d cells restored, setup WNS %.1f ps" $round $restored \
    [setup_wns]]
  if {$restored == 0} {
    break
  }
}
# SLEW AND CAPACITANCE
# A slower twin drives less. A swapped cell that drives a pin over its slew or capacitance limit goes back. Here
# the slew limit is 290 ps, not the cells' 320 ps, since sign-off's extraction read up to 2.3% more slew than the
# flow's on four swapped drivers of run 25's layout.
set_max_transition 290 [current_design]
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "power recovery: cannot read the limit report's line: $line"
    }
  }
  return [lsort -unique $pins]
}

for {set round 0} {$round < $recovery_rounds} {incr round} {
  set violators [limit_violators]
  set restored 0
  foreach name $violators {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $swapped [$inst getName]]} {
      $inst swapMaster [dict get $swapped [$inst getName]]
      dict unset swapped [$inst getName]
      incr restored
    }
  }
  puts "power recovery: limit round $round, [llength $violators] pins over a slew or capacitance limit, $restored cells restored"
  if {$restored == 0} {
    break
  }
}
puts "power recovery: after, [vt_counts], [dict size $swapped] cells swapped"
