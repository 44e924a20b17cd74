# SETTINGS
# The reset synchronizers are the only unscanned registers. dqc_sync names its first stage meta.
set unscanned_patterns {u_core_reset.* u_apb_reset.* u_core_reset_pclk.* u_port_reset.*}
set sync_first_stage_pattern {*.meta*}
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set clk_chains 7
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_trunk_buffer BUFx8_ASAP7_75t_L

proc is_unscanned {name} {
  foreach pattern $::unscanned_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold, rebuilt under its own name. SE goes to scan_en at
# once, and SI stays open until the chains are stitched after the first placement.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "*DFF*" [$master getName]]} {
      continue
    }
    set name [$inst getName]
    if {[is_unscanned $name]} {
      lappend kept $name
      continue
    }
    set kind ""
    regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.+)$} [$master getName] -> kind vt
    if {![dict exists $::scan_twins $kind]} {
      error "flop $name is a [$master getName], which has no scan twin"
    }
    set twin [$db findMaster "[dict get $::scan_twins $kind]_ASAP7_75t_$vt"]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # Clock gates that synthesis inferred come with their test enable tied low, which would stop their registers
  # in shift. Their SE goes to scan_en like that of the gates in the RTL.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
      continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {$net ne "NULL"} {
      remove_dangling_tie $net
    }
  }
  puts "SCAN $gates clock gates moved from a tied test enable to scan_en"

  # Repair would buffer scan_en on its own during placement. The net is held until the scan script builds its tree
  # from the placed sinks, and the tree is held after that.
  $scan_enable setDoNotTouch 1
  foreach inst [$block getInsts] {
    if {[string match "DFF*" [[$inst getMaster] getName]] && ![is_unscanned [$inst getName]]} {
      error "flop [$inst getName] was not swapped"
    }
  }
  puts "SCAN swapped $swapped flops, kept [llength $kept] unscanned: [join $kept {, }]"
}

# A tie cell whose net has no load left goes, with its net.
proc remove_dangling_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# CLOCK DOMAINS
# A flop's domain is the clock port that its CLK pin reaches back through buffers, inverters and clock gates.
proc clock_port {net} {
  global clock_port_of_net
  set path {}
  while {![info exists clock_port_of_net($net)]} {
    lappend path $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock_port_of_net($net) [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "clock path through [$inst getName] ([[$inst getMaster] getName]) is not a buffer, inverter or clock gate"
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  set port $clock_port_of_net($net)
  foreach visited $path {
    set clock_port_of_net($visited) $port
  }
  return $port
}

# ORDER
# A chain climbs the west half of its strip and comes back down the east half, so that it starts and ends at the
# south side, where its ports are.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_strip {flops} {
  set placed [lmap inst $flops { list $inst {*}[location $inst] }]
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# A chain must not end on a synchronizer's first stage, so such a flop trades places with the one before it.
proc fix_chain_end {chain} {
  set last [lindex $chain end]
  if {[string match $::sync_first_stage_pattern [$last getName]]} {
    set before [lindex $chain end-1]
    set chain [lreplace $chain end-1 end $last $before]
  }
  if {[string match $::sync_first_stage_pattern [[lindex $chain end] getName]]} {
    error "chain ends on two synchronizer first stages"
  }
  return $chain
}

# The tie that held a scan output low is taken off, and the chain's last QN drives the port, through the port
# buffer where synthesis left one.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver eq ""} {
    $bterm disconnect
    $bterm connect $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match "TIE*" $master]} {
    $bterm disconnect
    $bterm connect $net
  } elseif {[string match "BUF*" $master]} {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    remove_dangling_tie $tie_net
  } else {
    error "scan output $port is driven by $master, not by a tie or a buffer"
  }
}

# The interface holds scan_out at 0 in functional use, so the chain's end passes an AND with scan_en placed
# beside the last flop.
proc gate_scan_out {index net last_flop} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $net
  set scan_enable [port_net scan_en]
  $scan_enable setDoNotTouch 0
  [$gate findITerm B] connect $scan_enable
  $scan_enable setDoNotTouch 1
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[location $last_flop]
  $gate setPlacementStatus PLACED
  return $gated
}

# STITCH
proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set domains {clk {} pclk {}}
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
      error "scan flop [$inst getName] is clocked from $port"
    }
    dict lappend domains $port $inst
  }

  # Seven strips of equal flop count across the core for clk, one chain for pclk.
  set clk_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] { list $inst {*}[location $inst] }]]
  set count [llength $clk_flops]
  set chains {}
  for {set chain 0} {$chain < $::clk_chains} {incr chain} {
    set first [expr {$chain * $count / $::clk_chains}]
    set last [expr {($chain + 1) * $count / $::clk_chains - 1}]
    lappend chains [order_strip [lmap entry [lrange $clk_flops $first $last] { lindex $entry 0 }]]
  }
  lappend chains [order_strip [dict get $domains pclk]]

  set report [open $chain_file w]
  puts $report "# Scan chains of hornsea_dqc, written by flow/scan.tcl when they are stitched."
  puts $report "# Every flop is an SDFH with QN only and inverts. Buffers and inverters that later repairs put"
  puts $report "# into a link are not listed here."
  puts $report "# chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH, then the flops from scan_in to scan_out"
  set index 0
  foreach chain $chains {
    set chain [fix_chain_end $chain]
    set clock [expr {$index < $::clk_chains ? "clk" : "pclk"}]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }
    connect_scan_out "scan_out\[$index\]" [gate_scan_out $index $previous [lindex $chain end]]
    puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]"
    foreach flop $chain {
      puts $report [$flop getName]
    }
    puts "SCAN chain $index ($clock): [llength $chain] flops, ends on [[lindex $chain end] getName]"
    incr index
  }
  close $report
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Its sinks are split in halves along the longer side until each
# group fits one buffer, and the buffers are grouped the same way up to the port.
proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc buffer_scan_enable {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [port_net scan_en]
  $root setDoNotTouch 0
  set sinks [lmap iterm [$root getITerms] { list $iterm {*}[location [$iterm getInst]] }]
  set level 0
  while {[llength $sinks] > $::scan_enable_fanout} {
    set master [$db findMaster [expr {$level == 0 ? $::scan_enable_buffer : $::scan_enable_trunk_buffer}]]
    set next {}
    set index 0
    foreach group [split_groups $sinks $::scan_enable_fanout] {
      set name "scan_enable_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "scan_enable_net_${level}_$index"]
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "SCAN scan_en level $level: $index buffers"
    set sinks $next
    incr level
  }

  $root setDoNotTouch 1
  foreach inst [$block getInsts] {
    if {[string match "scan_enable_tree_*" [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
}
