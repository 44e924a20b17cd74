source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_design $layout_dir/3_place.odb
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_buffer {iterm} {
  get_property [get_cells [[$iterm getInst] getName]] is_buffer
}

proc buffer_tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [loads $current] {
      if {[is_buffer $iterm] && [output_net [$iterm getInst]] ne "NULL"} {
        lappend pending [output_net [$iterm getInst]]
      }
    }
  }
  return $nets
}

# Clock arrivals at SS of the registers under a root, through buffers and clock gates
proc register_arrivals {root} {
  set arrivals {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set cell [get_cells [$inst getName]]
      if {[get_property $cell is_buffer] || [get_property $cell is_clock_gate]} {
        if {[output_net $inst] ne "NULL"} {
          lappend pending [output_net $inst]
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend arrivals [get_property [sta_pin $iterm] arrival_max_rise]
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# PORT BUFFERS
# Sign-off asks for a buffer at each port that switches. Both directions are named, since the repairs leave
# alone the ports whose outside the constraints give. An input under case analysis is passed over, and gets its
# buffer by hand.
buffer_ports -inputs -outputs
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [get_ports -filter "direction == input"] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {[get_full_name $port] in $clock_ports || $net eq "NULL" || ![llength [loads $net]]} {
    continue
  }
  if {[llength [lmap iterm [loads $net] { if {[is_buffer $iterm]} { continue } else { set iterm } }]]} {
    set name [string map {[ _ ] _} [$net getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name ${name}_port -net_name ${name}_port_net
  }
}

# CLOCK WIRE ESTIMATE
# The platform's clock wire value (51 ohm/um) is that of the lowest layers. Clock trunks run on M5 and above.
set_wire_rc -clock -layer M5

# CLOCK GATES NEAR THEIR REGISTERS
# The placer pulls a clock gate towards its enable logic, up to 80 um from its registers. A gate further than
# gate_reach_um from the centroid of its registers is moved there, so that each gated branch is a short local
# net that the tree balances against the free branches as one more sink.
set gate_reach_um 25
set gate_masters {}
foreach master [get_lib_cells -filter is_clock_gate] {
  dict set gate_masters [get_name $master] 1
}
set clock_gates [lmap inst [$block getInsts] {
  if {[dict exists $gate_masters [[$inst getMaster] getName]]} { set inst } else { continue }
}]

set moved 0
foreach gate $clock_gates {
  set sinks [loads [output_net $gate]]
  if {![llength $sinks] || [llength [lmap iterm $sinks { if {[[[$iterm getInst] getMaster] isBlock]} { set iterm } else { continue } }]]} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  lassign [center $gate] gate_x gate_y
  if {abs($gate_x - $x) + abs($gate_y - $y) > $gate_reach_um * $dbu} {
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    incr moved
  }
}
puts "clock gates: [llength $clock_gates], moved to their registers: $moved"
detailed_placement
check_placement

# SRAM CLOCK PINS OFF
# The tree builder gives macros a tree of their own, clocked well before the registers around them. Their clock
# pins are taken off before the tree and joined to the register tree after it. A macro behind its own clock gate
# keeps the gate's output, and the gate's clock pin is taken off in its place. The gate moves beside the macro's
# clock pin.
set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $gate_masters [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set gate_clock [$gate findITerm CLK]
      lappend macro_gates [list $iterm $gate_clock [$gate_clock getNet]]
      $gate_clock disconnect
      lassign [$iterm getAvgXY] found pin_x pin_y
      set master [$gate getMaster]
      $gate setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
      $gate setPlacementStatus PLACED
    } else {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks], macro clock gates: [llength $macro_gates]"

# TREE
# The skew bound keeps the registers at the ports within 30 ps of their mean arrival, as sign-off asks.
# The root buffer also heads the tree behind each clock gate. CLOCK_ROOT_BUFFER, where set, takes its place.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer [expr {[info exists ::env(CLOCK_ROOT_BUFFER)] && $::env(CLOCK_ROOT_BUFFER) ne "" ?
  $::env(CLOCK_ROOT_BUFFER) : "BUFx24_ASAP7_75t_L"}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -sink_clustering_enable \
  -max_skew 30

set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend roots [[$block findBTerm [get_full_name $source]] getNet]
  }
}

# A clock whose root drives its registers directly counts as having no tree at sign-off.
foreach root $roots {
  if {![llength [lmap iterm [loads $root] { if {[is_buffer $iterm]} { set iterm } else { continue } }]]} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$root getName]] \
      -buffer_name [$root getName]_root -net_name [$root getName]_root_net
  }
}

# CLOCKS BALANCED FOR SCAN SHIFT
# In scan shift both clocks come from the tester's one clock, and the APB crossing is timed as a path within it.
# The smaller tree is delayed at its root to the mean arrival of the core tree, which spares a hold buffer on
# each bit of the crossing. In the functional mode the crossing is bounded without clock latency.
set balance_tolerance 10
set delay_limit 16
estimate_parasitics -placement
set trees [lsort -integer -decreasing -index 1 [lmap root $roots {
  list $root [llength [register_arrivals $root]]
}]]
set target [mean [register_arrivals [lindex $trees 0 0]]]
foreach tree [lrange $trees 1 end] {
  set root [lindex $tree 0]
  set added 0
  while {[mean [register_arrivals $root]] < $target - $balance_tolerance} {
    if {[incr added] > $delay_limit} {
      error "[$root getName] stays more than $balance_tolerance ps before the core tree after $delay_limit buffers"
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$root getName]] \
      -buffer_name [$root getName]_delay -net_name [$root getName]_delay_net
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay buffers, mean arrival %.1f ps, core tree %.1f ps" \
    [$root getName] $added [mean [register_arrivals $root]] $target]
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pin, so that the pin's load and wire stay off the tree.
# Of the tree nets nearest to the pin, the buffer is fed from the one whose arrival at the macro comes closest to
# the mean clock arrival of the registers. Arrivals are at SS, on estimated wires.
set macro_candidates 12
set macro_buffers {}

foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set name [[$iterm getInst] getName]
  set target [mean [register_arrivals $root]]

  set distances {}
  foreach net [buffer_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $macro_buffers [[$driver getInst] getName]]} {
      continue
    }
    lassign [center [$driver getInst]] driver_x driver_y
    lappend distances [list $net [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
  }
  set candidates [lmap entry [lrange [lsort -integer -index 1 $distances] 0 [expr {$macro_candidates - 1}]] {
    lindex $entry 0
  }]

  $iterm connect [lindex $candidates 0]
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [sta_pin $iterm] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro]
  dict set macro_buffers [get_full_name $buffer] $name
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  set best NULL
  set best_error inf
  foreach net $candidates {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
      set best_arrival $arrival
    }
  }
  $input disconnect
  $input connect $best
  puts [format "%s fed from %s: %.1f ps, registers %.1f ps" $name [$best getName] $best_arrival $target]
}

# SRAM CLOCK GATES ON THE REGISTER TREE
# A gated macro is fed as above, with its gate ahead of the buffer. Its tap must lie earlier by the gate's
# delay, so the candidates are the nearest tree nets that the clock reaches between gate_lead_min and
# gate_lead_max before the registers' mean arrival. The macro aims macro_lead before that mean: hold into the
# macro then gains, and its read paths start earlier, while its inputs have hundreds of ps of setup to spare.
set gate_lead_min 5
set gate_lead_max 120
set macro_lead 10
set gate_candidates 40
foreach entry $macro_gates {
  lassign $entry iterm gate_clock root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set name [[$iterm getInst] getName]
  set target [expr {[mean [register_arrivals $root]] - $macro_lead}]
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [sta_pin $iterm] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro]
  dict set macro_buffers [get_full_name $buffer] $name

  set distances {}
  foreach net [buffer_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $macro_buffers [[$driver getInst] getName]]} {
      continue
    }
    set lead [expr {$target - [get_property [sta_pin $driver] arrival_max_rise]}]
    if {$lead < $gate_lead_min || $lead > $gate_lead_max} {
      continue
    }
    lassign [center [$driver getInst]] driver_x driver_y
    lappend distances [list $net [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
  }
  set candidates [lmap entry [lrange [lsort -integer -index 1 $distances] 0 [expr {$gate_candidates - 1}]] {
    lindex $entry 0
  }]

  set best NULL
  set best_error inf
  foreach net $candidates {
    $gate_clock connect $net
    estimate_parasitics -placement
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
      set best_arrival $arrival
    }
    $gate_clock disconnect
  }
  $gate_clock connect $best
  puts [format "%s gate fed from %s: %.1f ps, aim %.1f ps" $name [$best getName] $best_arrival $target]
}

# MODES
# The constraints are read again now that the tree stands, since the port budgets count from its mean arrival.
# The scan shift mode joins the functional one, so that hold is repaired in both.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_SS_* fakeram*}] { get_name $lib }]]
define_scene shift_fast -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_FF_* fakeram*}] { get_name $lib }]]
estimate_parasitics -placement

# TIMING REPAIR
# The fakeram inputs need 50 ps of hold, some four plain buffers each, so the kit's delay cells are freed for
# hold repair alone. Hold keeps 5 ps in hand for the step from estimated to extracted wires.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -setup -setup_margin 0
unset_dont_use $delay_cells
sram_hold_offset set
repair_timing -hold -hold_margin 5
sram_hold_offset unset
set_dont_use $delay_cells

detailed_placement
check_placement

# SCAN ENABLE
# The placement builds the enable's buffer tree. No net of it may drive more pins than that tree allows.
set scan_enable_fanout 24
set scan_enable_nets [buffer_tree_nets [[$block findBTerm scan_en] getNet]]
set widest [tcl::mathfunc::max {*}[lmap net $scan_enable_nets { llength [loads $net] }]]
puts "scan_en: [llength $scan_enable_nets] nets, widest fanout $widest"
if {[llength $scan_enable_nets] < 2 || $widest > $scan_enable_fanout} {
  error "scan_en has no buffer tree within a fanout of $scan_enable_fanout"
}

# REPORTS
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -corner slow -format full_clock_expanded -group_path_count 1
report_checks -path_delay min -corner fast -format full_clock_expanded -group_path_count 1
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def
