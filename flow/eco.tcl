source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_design $layout_dir/5_route.odb
read_constraints

# MODES
# The constraints are read again now that the tree stands, since the port budgets count from its mean arrival.
# The scan shift mode joins the functional one, so that hold is repaired in both.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_SS_* fakeram*}] { get_name $lib }]]
define_scene shift_fast -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_FF_* fakeram*}] { get_name $lib }]]
set block [ord::get_db_block]

proc report_stage {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_design_area
}

# PARASITICS
# The stage extracts the routed database itself, so that its result follows from its stamped inputs alone.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/6_eco_input.spef
read_spef $layout_dir/6_eco_input.spef
report_scene_slacks "before the ECO"
report_stage

# NETS BEFORE THE ECO
proc net_signature {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
  }]
}

set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Setup is repaired where it fails, and hold where it falls below the margin of the earlier stages, which they
# judged on estimated wires. A layout that meets both leaves the ECO unchanged. The SRAM inputs count with their
# hold offset.
set hold_margin 5
sram_hold_offset set
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO start: setup %+.1f ps, hold %+.1f ps against a hold margin of %g ps" $setup_slack $hold_slack \
  $hold_margin]
remove_fillers
global_route -start_incremental
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 0
}

# HOLD BELOW THE MARGIN
# Each end under the margin gets a delay cell in front of its pin, in up to three rounds. The router's hold
# repair pads every end that meets the margin narrowly as well, 1,249 cells for four ends on the layout of run
# 08. An end whose setup slack can't take a delay cell is left and named, and one that still misses stops the
# stage.
set delay_cell HB1xp67_ASAP7_75t_L
set setup_reserve 60
set index 0
for {set round 1} {$round <= 3} {incr round} {
  set hold_ends [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 0.01}] -group_path_count 1000 \
                   -endpoint_path_count 1]
  set inserted 0
  foreach path_end $hold_ends {
    set pin [[$path_end path] pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name $pin]
    set setup_paths [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1]
    if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < $setup_reserve} {
      puts "hold end left at [format %.1f [get_property $path_end slack]] ps: $name has too little setup slack"
      continue
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index
    incr index
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
puts "hold buffers in front of pins: $index"
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_slack < 0} {
  error [format "hold still fails by %.1f ps after the ECO" [expr {-$hold_slack}]]
}
sram_hold_offset unset

# Cells that the ECO left alone are locked while the new and resized ones are legalized, so that their wires stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "nets changed by the ECO: $changed"

# The router writes its congestion report only when some edge overflows.
file delete $layout_dir/6_congestion.rpt
global_route -end_incremental -congestion_report_file $layout_dir/6_congestion.rpt
if {[file exists $layout_dir/6_congestion.rpt]} {
  set congestion [open $layout_dir/6_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $congestion]]
  close $congestion
  if {$overflow} {
    error "global route left $overflow overflowing edges in the ECO; see $layout_dir/6_congestion.rpt"
  }
}

# DECAPS AND FILL
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/6_eco_drc.rpt

# CHECKS
set drc_report [open $layout_dir/6_eco_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
set antenna_violations [check_antennas]
puts "router violations: $router_violations, antenna violations: $antenna_violations"

write_db $layout_dir/6_eco.odb
write_def $layout_dir/6_eco.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/6_eco.spef
read_spef $layout_dir/6_eco.spef
report_scene_slacks extracted
report_checks -path_delay max -corner slow -format full_clock_expanded -group_path_count 1
report_checks -path_delay min -corner fast -format full_clock_expanded -group_path_count 1
report_stage
report_clock_skew
report_clock_latency

# POWER RECOVERY
# On the routed layout and its extracted wires, cells with setup slack to spare take a twin of lower threshold
# voltage. A twin has the same outline and pins, so no wire changes. Swapped cells on any path that ends under the
# hold margin go back as well.
if {$power_recovery} {
  sram_hold_offset set
  source $flow_dir/power_recovery.tcl
  for {set round 0} {$round < $recovery_rounds} {incr round} {
    set restored 0
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 \
        -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin]} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[dict exists $swapped [$inst getName]]} {
          $inst swapMaster [dict get $swapped [$inst getName]]
          dict unset swapped [$inst getName]
          incr restored
        }
      }
    }
    puts [format "power recovery: hold round %d, %d cells restored, hold WNS %.1f ps" $round $restored \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {$restored == 0} {
      break
    }
  }
  sram_hold_offset unset
  report_scene_slacks "after power recovery"
  report_stage
  write_db $layout_dir/6_eco.odb
  write_def $layout_dir/6_eco.def
}
