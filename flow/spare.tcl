source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/patch_dump.tcl
source $flow_dir/shift_scenes.tcl

set base_dir $::env(SPARE_BASE_DIR)
read_design $base_dir/6_eco.odb
read_constraints

# MODES
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_shift_scenes
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# BASE BEFORE THE STAGE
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
set base_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER}} {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/8_spare_input.spef
read_spef $layout_dir/8_spare_input.spef
report_scene_slacks "before the stage"

# HOLD
# The new scan links and the leaves that took spare flops are judged on extracted wires. Each end under the
# margin of the earlier stages gets a delay cell in front of its pin, and the touched nets are routed again. An
# end that stood under the margin before the stage is left while it keeps its slack of then.
set hold_margin 5
set delay_cell HB1xp67
set setup_reserve 60

proc hold_ends {} {
  global hold_margin
  sram_hold_offset set
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 0.01}] -group_path_count 1000 \
                      -endpoint_path_count 1] {
    set pin [[$path_end path] pin]
    if {![get_property $pin is_port]} {
      dict set ends [get_full_name $pin] [get_property $path_end slack]
    }
  }
  sram_hold_offset unset
  return $ends
}

set hold_before [hold_ends]
puts "hold: [dict size $hold_before] ends under the margin of $hold_margin ps before the stage"


# CELLS AND NETS
source $flow_dir/spare_cells.tcl

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

remove_fillers
global_route -start_incremental

# REVISION
set revision_bits [build_revision 0x03]

# CLOCK AND SCAN ENABLE LEAVES
# A spare flop hangs on the nearest leaf of the ungated clk tree that clocks no port register, at most
# loads_per_leaf new loads a leaf, so that no port budget moves and no leaf delay moves by much. Its scan enable
# comes from the nearest leaf buffer of the scan enable tree.
set loads_per_leaf 4
set enables_per_leaf 4

proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set source ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set source [[lindex $bterms 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          set source [clock_source [[$inst findITerm A] getNet]]
        } elseif {[string match ICG* $master]} {
          set source gated
        }
      }
    }
  }
  set clock_source_of($net) $source
  return $source
}

# Port registers are those that an input port reaches, or that reach an output port, through logic alone.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    return register
  }
  if {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
    return stop
  }
  return logic
}

set port_registers {}
set seen {}
set work {}
foreach name {s_axis_row_* s_axis_pq_* m_axis_q_tready} {
  foreach bterm [$block getBTerms] {
    if {[string match $name [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend work [$bterm getNet]
    }
  }
}
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [cell_kind $inst] {
      register { dict set port_registers [$inst getName] 1 }
      logic {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      }
    }
  }
}
set seen {}
set work {}
foreach name {s_axis_row_tready s_axis_pq_tready m_axis_q_*} {
  foreach bterm [$block getBTerms] {
    if {[string match $name [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend work [$bterm getNet]
    }
  }
}
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [cell_kind $inst] {
      register { dict set port_registers [$inst getName] 1 }
      logic {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend work [$input getNet]
          }
        }
      }
    }
  }
}
puts "spare: [dict size $port_registers] port registers"

set clock_leaves {}
set port_leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[clock_source $net] ne "clk"} {
    continue
  }
  if {[dict exists $port_registers [$inst getName]]} {
    dict set port_leaves [$net getName] 1
  }
  if {![dict exists $clock_leaves [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_leaves [$net getName] [location [$iterm getInst]]
      }
    }
  }
}
foreach name [dict keys $port_leaves] {
  dict unset clock_leaves $name
}
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_tree_0_* [$inst getName]]} {
    dict set enable_leaves [[[$inst findITerm Y] getNet] getName] [location $inst]
  }
}
puts "spare: [dict size $clock_leaves] clk leaves free of port registers ([dict size $port_leaves] clock one),\
  [dict size $enable_leaves] scan enable leaves"

proc nearest_leaf {leaves uses limit point} {
  set best ""
  dict for {name place} $leaves {
    set use [expr {[dict exists $uses $name] ? [dict get $uses $name] : 0}]
    if {$use >= $limit} {
      continue
    }
    set key [list [distance $place $point] $name]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0]} {
      set best $key
    }
  }
  if {$best eq ""} {
    error "no leaf left for a spare flop at $point"
  }
  lindex $best 1
}

# SPARE CLUSTERS
set centres [spare_centres 21 17 22]

set clusters {}
set spare_flops {}
set enable_uses {}
set index 0
foreach {centre_x centre_y} $centres {
  set prefix [format spare_c%02d $index]
  set x [um $centre_x]
  set y [um $centre_y]
  set cells [place_cluster $prefix $x $y]

  # Every spare gate's output is open.
  set low_net [output_net [dict get $cells tielo] L ${prefix}_low]
  output_net [dict get $cells tiehi] H ${prefix}_high
  foreach kind {icg nand2 nor2 aoi22 oai22 xor2 inv0 inv1 buf} {
    set inst [dict get $cells $kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        attach $inst [[$iterm getMTerm] getName] $low_net
      }
    }
  }
  set point [list $x $y]
  foreach kind {flop0 flop1} {
    set flop [dict get $cells $kind]
    attach $flop D $low_net
    set enable [nearest_leaf $enable_leaves $enable_uses $enables_per_leaf $point]
    dict incr enable_uses $enable
    attach $flop SE [$block findNet $enable]
    output_net $flop QN ${prefix}_${kind}_scan
    lappend spare_flops $flop
  }
  lappend clusters [dict create name $prefix x $centre_x y $centre_y cells $cells]
  incr index
}
# SPARE CLOCKS
# The channels between the SRAMs hold no ungated leaf: their logic is clocked behind clock gates, and a wire of
# up to 167 um from the nearest free leaf left 14 spare clock pins over sign-off's 60 ps slew at TT. A cluster
# with a free leaf within direct_reach of its centre hangs its flops on that leaf. Any other cluster gets a clock
# buffer of its own, of the leaf buffers' type, fed from the nearest free leaf, so that one long branch drives one
# buffer input in place of two clock pins. Feeding the buffers from the level above the leaves instead slowed
# that level's other leaves and cost 30 ps of setup at SS. Distances run to the nearest pin of a leaf, where the
# router can branch. A leaf takes loads_per_leaf new loads, a flop or a buffer counting one each.
set direct_reach [um 25]
set clock_buffer BUFx4f

proc net_pin_places {net} {
  lmap iterm [$net getITerms] { location [$iterm getInst] }
}

proc nearest_pin {places point} {
  tcl::mathfunc::min {*}[lmap place $places { distance $place $point }]
}

set sources {}
dict for {name place} $clock_leaves {
  dict set sources $name [dict create places [net_pin_places [$block findNet $name]] room $loads_per_leaf kind leaf]
}

set clock_buffers {}
foreach cluster $clusters {
  set point [list [um [dict get $cluster x]] [um [dict get $cluster y]]]
  set flops [list [dict get $cluster cells flop0] [dict get $cluster cells flop1]]
  set direct ""
  set feed ""
  dict for {name source} $sources {
    set reach [nearest_pin [dict get $source places] $point]
    if {[dict get $source kind] eq "leaf"} {
      if {$reach <= $direct_reach && [dict get $source room] >= 2 && ($direct eq "" || $reach < [lindex $direct 0])} {
        set direct [list $reach $name]
      }
    }
    if {[dict get $source room] >= 1 && ($feed eq "" || $reach < [lindex $feed 0])} {
      set feed [list $reach $name]
    }
  }
  if {$direct ne ""} {
    set name [lindex $direct 1]
    foreach flop $flops {
      attach $flop CLK [$block findNet $name]
    }
    dict set sources $name room [expr {[dict get $sources $name room] - 2}]
    continue
  }
  if {$feed eq ""} {
    error "no clock source left for spare cluster [dict get $cluster name]"
  }
  lassign $feed reach name
  set prefix [dict get $cluster name]
  set buffer [new_cell ${prefix}_clock $clock_buffer [lindex $point 0] [expr {[lindex $point 1] + 2 * $row_height}]]
  attach $buffer A [$block findNet $name]
  set local [output_net $buffer Y ${prefix}_clock_net]
  $local setSigType CLOCK
  foreach flop $flops {
    attach $flop CLK $local
  }
  dict set sources $name room [expr {[dict get $sources $name room] - 1}]
  lappend clock_buffers [list $prefix $name [expr {$reach / double($dbu)}]]
}
set leaves_used 0
dict for {name source} $sources {
  if {[dict get $source kind] eq "leaf" && [dict get $source room] < $loads_per_leaf} {
    incr leaves_used
  }
}
puts "spare: clocks from $leaves_used leaves, [llength $clock_buffers] clusters behind a clock buffer of their own"
foreach entry $clock_buffers {
  puts [format "spare: %s clock buffer fed from %s, %.1f um away" {*}$entry]
}
puts "spare: [llength $clusters] clusters, [llength $added] cells before hold repair"

# LEGAL PLACES
# Base cells are locked while the new ones are legalized into free sites, and get their own status back after.
proc legalize_new_cells {} {
  global block base_cells
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]
        && [dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  if {$moved} {
    error "legalizing the spare stage moved $moved base cells"
  }
}
legalize_new_cells

# SCAN
# The chains of the clk strips run in x order, so a cluster's two flops join the chain whose strip holds the
# cluster, as one run between the two neighbouring links that lengthen least. Two flops keep each chain's
# inversion count even.
proc read_chains {file_name} {
  set chains {}
  set source [open $file_name]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^chain (\d+) } $line -> index]} {
      set current $index
      dict set chains $current header $line
      dict set chains $current flops {}
    } elseif {$line ne "" && ![string match "#*" $line]} {
      dict with chains $current { lappend flops $line }
    }
  }
  close $source
  return $chains
}

set chains [read_chains $base_dir/scan_chains.txt]
set strips {}
dict for {chain entry} $chains {
  if {[string match "* clk *" [dict get $entry header]]} {
    set xs [lmap name [dict get $entry flops] { lindex [location [$block findInst $name]] 0 }]
    lappend strips [list $chain [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

set insertions {}
foreach cluster $clusters {
  set cells [dict get $cluster cells]
  set run [list [dict get $cells flop0] [dict get $cells flop1]]
  set x [lindex [location [lindex $run 0]] 0]
  set chain ""
  foreach strip [lsort -integer -index 1 $strips] {
    if {$chain eq "" || $x >= [lindex $strip 1]} {
      set chain [lindex $strip 0]
    }
  }
  set flops [dict get $chains $chain flops]
  set best ""
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    set before_place [location [$block findInst [lindex $flops $position]]]
    set after_place [location [$block findInst [lindex $flops [expr {$position + 1}]]]]
    foreach order [list $run [lreverse $run]] {
      set cost [expr {[distance $before_place [location [lindex $order 0]]]
                      + [distance [location [lindex $order 0]] [location [lindex $order 1]]]
                      + [distance [location [lindex $order 1]] $after_place] - [distance $before_place $after_place]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $position $order]
      }
    }
  }
  lassign $best -> position order
  set previous [$block findInst [lindex $flops $position]]
  set next [$block findInst [lindex $flops [expr {$position + 1}]]]
  set link [pin_net $next SI]
  [$next findITerm SI] disconnect
  foreach flop $order {
    attach $flop SI $link
    set link [pin_net $flop QN]
  }
  attach $next SI $link
  dict set chains $chain flops [linsert $flops [expr {$position + 1}] {*}[lmap flop $order { $flop getName }]]
  lappend insertions [list [dict get $cluster name] $chain [$previous getName]]
}
set lengths [lmap chain [dict keys $chains] { llength [dict get $chains $chain flops] }]
puts "scan: [llength $spare_flops] spare flops into the clk chains, which now hold [join $lengths {, }] flops"

set report [open $layout_dir/scan_chains.txt w]
puts $report "# Scan chains of hornsea_dqc after the release 1.2 spare stage, written by flow/spare.tcl from those of release 1.1."
puts $report "# Every flop is an SDFH with QN only and inverts. Buffers and inverters that later repairs put"
puts $report "# into a link are not listed here."
puts $report "# chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH, then the flops from scan_in to scan_out"
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  puts $report [regsub {\d+$} [dict get $chain header] [llength $flops]]
  puts $report [join $flops "\n"]
}
close $report

# FUNCTION
# The stage's netlist is compared with the resynthesized one on random values before anything is routed.
dump_netlist $layout_dir/spared.tsv
puts [exec python3 $flow_dir/patch_cones.py --new $layout_dir/new.tsv --verify $layout_dir/spared.tsv \
  --liberty $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
  --settings $flow_dir/patch_settings.json]

# ROUTE
# Each round routes the nets whose pins changed since the round before, and extracts the result.
set rerouted {}
proc route_changed_nets {round} {
  global block before layout_dir platform_dir rerouted
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set signature [net_signature $net]
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set before $name $signature
      dict set rerouted $name 1
      incr changed
    }
  }
  puts "nets changed by the spare stage: $changed (round $round)"
  file delete $layout_dir/8_congestion.rpt
  global_route -end_incremental -congestion_report_file $layout_dir/8_congestion.rpt
  if {[file exists $layout_dir/8_congestion.rpt]} {
    set congestion [open $layout_dir/8_congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $congestion]]
    close $congestion
    if {$overflow} {
      error "global route left $overflow overflowing edges in the spare stage; see $layout_dir/8_congestion.rpt"
    }
  }
  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
  detailed_route -output_drc $layout_dir/8_spare_drc.rpt
  set drc_report [open $layout_dir/8_spare_drc.rpt]
  set router_violations [regexp -all -line {^violation type} [read $drc_report]]
  close $drc_report
  puts "router violations: $router_violations, antenna violations: [check_antennas] (round $round)"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/8_spare.spef
  read_spef $layout_dir/8_spare.spef
}

# A spare flop behind its cluster's clock buffer is clocked later than the base flop before it in the chain, so an
# end gets as many delay cells in a round as its shortfall needs at hold_step each.
set hold_step 8
set route_round 1
route_changed_nets $route_round
set hold_cells {}
while {$route_round < 7} {
  set pins {}
  dict for {name slack} [hold_ends] {
    if {[dict exists $hold_before $name] && $slack >= [dict get $hold_before $name] - 0.5} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      puts "hold end left at [format %.1f $slack] ps: $name is on [$net getName], which is held against repair"
      continue
    }
    set setup_paths [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1]
    if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < $setup_reserve} {
      puts "hold end left at [format %.1f $slack] ps: $name has too little setup slack"
      continue
    }
    lappend pins $name [expr {max(1, int(ceil(($hold_margin - $slack) / $hold_step)))}]
  }
  if {![llength $pins]} {
    break
  }
  incr route_round
  remove_fillers
  global_route -start_incremental
  foreach {name count} $pins {
    for {set cell 0} {$cell < $count} {incr cell} {
      set cell_name spare_hold_[llength $hold_cells]
      insert_buffer -buffer_cell ${delay_cell}_ASAP7_75t_L -load_pins [get_pins $name] -buffer_name $cell_name \
        -net_name ${cell_name}_net
      lappend hold_cells $cell_name
    }
    puts "hold: $count delay cells in front of $name"
  }
  legalize_new_cells
  route_changed_nets $route_round
}
set worst ""
dict for {name slack} [hold_ends] {
  if {[dict exists $hold_before $name] && $slack >= [dict get $hold_before $name] - 0.5} {
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    continue
  }
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $name $slack]
  }
}
puts "hold: [llength $hold_cells] delay cells in [expr {$route_round - 1}] rounds"
if {$worst ne "" && [lindex $worst 1] < 0} {
  error [format "hold at %s fails by %.1f ps after the spare stage" [lindex $worst 0] [expr {-[lindex $worst 1]}]]
}
set changed [dict size $rerouted]

write_db $layout_dir/8_spare.odb
write_def $layout_dir/8_spare.def

# REPORTS
report_scene_slacks extracted
report_checks -path_delay max -corner slow -format full_clock_expanded -group_path_count 1
report_checks -path_delay min -corner fast -format full_clock_expanded -group_path_count 1
foreach side {max min} corner {slow fast} {
  report_checks -path_delay $side -corner $corner -to [get_pins -of_objects [get_cells {spare_* u_regfile.rsp_read_data*}]] \
    -group_path_count 20 -format end
}
report_worst_slack -max
report_worst_slack -min
if {[catch {check_setup -verbose} message]} {
  puts "check_setup: $message"
}
report_design_area

# SUMMARY
# Sign-off's frozen check counts the new clock sinks, clock gates and clock buffers as changes of the clock tree,
# and no added cell elsewhere, so its except list holds the spare cells alone. make check-frozen-except compares
# the configuration's list with this one.
set names [lmap inst $added { $inst getName }]
set summary [open $layout_dir/spare.json w]
puts $summary "{"
puts $summary "  \"clusters\": \["
set lines {}
foreach cluster $clusters {
  set cells [dict get $cluster cells]
  lappend lines [format {    {"name": "%s", "centre_um": [%s, %s], "cells": [%s]}} [dict get $cluster name] \
    [dict get $cluster x] [dict get $cluster y] [join [lmap kind [dict keys $cells] { format {"%s"} [[dict get $cells $kind] getName] }] ", "]]
}
puts $summary "[join $lines ",\n"]\n  \],"
puts $summary "  \"revision\": \["
set lines {}
foreach entry $revision_bits {
  lappend lines [format {    {"bit": %d, "value": %d, "register": "%s", "tie": "%s", "partner": "%s", "leg": "%s"}} \
    [dict get $entry bit] [dict get $entry value] [string map {\\ \\\\} [dict get $entry register]] [dict get $entry tie] \
    [dict get $entry partner] [dict get $entry leg]]
}
puts $summary "[join $lines ",\n"]\n  \],"
puts $summary "  \"cells_added\": \[[join [lmap name [concat $names $hold_cells] { format {"%s"} $name }] ", "]\],"
puts $summary "  \"clock_sinks_added\": \[[join [lmap flop $spare_flops { format {"%s"} [$flop getName] }] ", "]\],"
puts $summary "  \"hold_cells\": \[[join [lmap name $hold_cells { format {"%s"} $name }] ", "]\],"
puts $summary "  \"scan_insertions\": \[[join [lmap entry $insertions { format {["%s", %d, "%s"]} [lindex $entry 0] [lindex $entry 1] [string map {\\ \\\\} [lindex $entry 2]] }] ", "]\],"
puts $summary "  \"clock_leaves_used\": $leaves_used,"
puts $summary "  \"clock_buffers\": \[[join [lmap entry $clock_buffers { format {["%s", "%s"]} [lindex $entry 0] [lindex $entry 1] }] ", "]\],"
set clock_changes [concat [lmap flop $spare_flops { $flop getName }] \
  [lmap cluster $clusters { [dict get $cluster cells icg] getName }] [lmap entry $clock_buffers { format %s_clock [lindex $entry 0] }]]
puts $summary "  \"clock_tree_changes\": \[[join [lmap name $clock_changes { format {"%s"} $name }] ", "]\],"
puts $summary "  \"frozen_except\": \[\"spare_*\"\]"
puts $summary "}"
close $summary
puts "spare: [llength $clusters] clusters, [llength $added] cells and [llength $hold_cells] delay cells added, nets changed $changed"
