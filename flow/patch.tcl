source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/patch_dump.tcl

set base_dir $::env(PATCH_BASE_DIR)
read_design $base_dir/6_eco.odb
read_constraints

# MODES
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_SS_* fakeram*}] { get_name $lib }]]
define_scene shift_fast -mode shift -liberty [lsort -unique [lmap lib [get_libs {*_FF_* fakeram*}] { get_name $lib }]]
set block [ord::get_db_block]
set db [ord::get_db]

# BASE BEFORE THE PATCH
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
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# PATCH
# The cones come from the base's connectivity and that of the resynthesized netlist.
dump_netlist $layout_dir/base.tsv
set cones_log [exec python3 $flow_dir/patch_cones.py --base $layout_dir/base.tsv --new $layout_dir/new.tsv \
  --liberty $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
  --settings $flow_dir/patch_settings.json --tcl $layout_dir/patch_edits.tcl --summary $layout_dir/patch.json]
puts $cones_log

proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch names net $name, which the database lacks"
  }
  return $net
}

proc patch_create_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

# The scan enable tree is held against repair, and is released only while a pin joins it.
proc patch_attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc patch_place {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::patch_cells $inst
}

proc patch_create_register {name master q clock enable x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create register $name of $master"
  }
  patch_attach [$inst findITerm CLK] [patch_net $clock]
  patch_attach [$inst findITerm SE] [patch_net $enable]
  patch_attach [$inst findITerm QN] [patch_net $q]
  patch_place $inst $x $y
  lappend ::patch_registers $inst
}

proc patch_create_cell {name master pins x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create cell $name of $master"
  }
  foreach {pin net} $pins {
    patch_attach [$inst findITerm $pin] [patch_net $net]
  }
  patch_place $inst $x $y
}

proc patch_connect {inst_name pin net} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  patch_attach $iterm [patch_net $net]
}

proc patch_remove_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch removes cell $name, which the database lacks"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::patch_orphans $net
    }
  }
  odb::dbInst_destroy $inst
  incr ::patch_removed
}

set patch_cells {}
set patch_registers {}
set patch_orphans {}
set patch_removed 0
remove_fillers
global_route -start_incremental
source $layout_dir/patch_edits.tcl

set orphans 0
foreach net [lsort -unique $patch_orphans] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr orphans
  }
}
puts "patch: [llength $patch_cells] cells placed, $patch_removed removed, $orphans nets left without pins removed"

# The patched connectivity is compared with the new netlist on other random values before anything is placed.
dump_netlist $layout_dir/patched.tsv
puts [exec python3 $flow_dir/patch_cones.py --new $layout_dir/new.tsv --verify $layout_dir/patched.tsv \
  --liberty $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
  --settings $flow_dir/patch_settings.json]

# FIRST PLACES
# Each new cell starts at the mean place of the cells that it connects to, base cells fixed, over a few passes.
proc neighbours_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return [$inst getLocation]
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $patch_cells {
    $inst setLocation {*}[neighbours_mean $inst]
  }
}

# LEGAL PLACES
# Base cells are locked while the new ones are legalized into free sites, and get their own status back after.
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
  error "legalizing the patch moved $moved base cells"
}

# SCAN
# The new registers go into the chain of the nearest scan register as one run, in order of a nearest-neighbour
# walk from that register, and the chain's next register takes the last of them.
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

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
if {[llength $patch_registers]} {
  set points [lmap inst $patch_registers { location $inst }]
  set middle [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
                   [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
  set best ""
  dict for {index chain} $chains {
    if {![string match "* clk *" [dict get $chain header]]} {
      continue
    }
    set flops [dict get $chain flops]
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
      set spread [distance [location [$block findInst [lindex $flops $position]]] $middle]
      if {$best eq "" || $spread < [lindex $best 0]} {
        set best [list $spread $index $position]
      }
    }
  }
  lassign $best -> chain_index position
  set flops [dict get $chains $chain_index flops]
  set previous [$block findInst [lindex $flops $position]]
  set next [$block findInst [lindex $flops [expr {$position + 1}]]]

  set order {}
  set left $patch_registers
  set here [location $previous]
  while {[llength $left]} {
    set nearest [lindex [lsort -integer -index 0 [lmap inst $left { list [distance [location $inst] $here] $inst }]] 0 1]
    lappend order $nearest
    set here [location $nearest]
    set left [lsearch -all -inline -not -exact $left $nearest]
  }

  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  foreach inst $order {
    patch_attach [$inst findITerm SI] $link
    set link [[$inst findITerm QN] getNet]
  }
  patch_attach [$next findITerm SI] $link

  set names [lmap inst $order { $inst getName }]
  dict set chains $chain_index flops [linsert $flops [expr {$position + 1}] {*}$names]
  puts "patch: [llength $order] registers into chain $chain_index after [$previous getName]"
}

set report [open $layout_dir/scan_chains.txt w]
puts $report "# Scan chains of hornsea_dqc after the release 1.1 patch, written by flow/patch.tcl from those of the base."
puts $report "# Every flop is an SDFH with QN only and inverts. Buffers and inverters that later repairs put"
puts $report "# into a link are not listed here."
puts $report "# chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH, then the flops from scan_in to scan_out"
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  puts $report [regsub {\d+$} [dict get $chain header] [llength $flops]]
  puts $report [join $flops "\n"]
}
close $report

# WIRES OF CHANGED NETS
proc destroy_changed_wires {} {
  global block before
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
  return $changed
}

puts "nets changed by the patch: [destroy_changed_wires]"
file delete $layout_dir/7_congestion.rpt
global_route -end_incremental -congestion_report_file $layout_dir/7_congestion.rpt
if {[file exists $layout_dir/7_congestion.rpt]} {
  set congestion [open $layout_dir/7_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $congestion]]
  close $congestion
  if {$overflow} {
    error "global route left $overflow overflowing edges in the patch; see $layout_dir/7_congestion.rpt"
  }
}

# DECAPS AND FILL
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/7_patch_drc.rpt
set drc_report [open $layout_dir/7_patch_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
set antenna_violations [check_antennas]
puts "router violations: $router_violations, antenna violations: $antenna_violations"

write_db $layout_dir/7_patch.odb
write_def $layout_dir/7_patch.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/7_patch.spef
read_spef $layout_dir/7_patch.spef
report_scene_slacks extracted
report_checks -path_delay max -corner slow -format full_clock_expanded -group_path_count 1
report_checks -path_delay min -corner fast -format full_clock_expanded -group_path_count 1
foreach side {max min} corner {slow fast} {
  report_checks -path_delay $side -corner $corner -through [get_pins -of_objects [get_cells eco11_*]] \
    -group_path_count 3 -format end
}
report_worst_slack -max
report_worst_slack -min
report_design_area
