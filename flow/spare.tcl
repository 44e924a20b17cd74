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
set added {}

proc um {value} {
  expr {round($value * $::dbu)}
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The netlist readers of sign-off refuse a cell and a net of one name.
proc new_cell {name master x y} {
  if {[$::block findNet $name] ne "NULL"} {
    error "cell $name would take the name of a net"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_L] $name]
  if {$inst eq "NULL"} {
    error "could not create $name of $master"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "net $name would take the name of a net or cell"
  }
  odb::dbNet_create $::block $name
}

# The scan enable tree and the clock nets are held against repair, and are released only while a pin joins them.
proc attach {inst pin net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $net setDoNotTouch $held
}

proc output_net {inst pin name} {
  set net [new_net $name]
  attach $inst $pin $net
  return $net
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

remove_fillers
global_route -start_incremental

# REVISION
# The ID's revision byte gets a TIEHI and a TIELO for each bit beside the register file, each on a net of its own,
# and a read leg for each
# bit from its own tie net: an AND-OR in front of the response register that takes the tie while the core answers
# a read of the ID, and the base cone otherwise. The base cone still reads revision 02, folded into its gates,
# which the leg overrides. The select is built from the registers that the RTL's read decode uses: the request
# taken (the synchronized request and armed), no write, and address 0x000. An SDFH has QN only, so each register
# is read inverted.
set revision 0x03
set revision_prefix u_regfile.u_revision
set response {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend response [find_register [format {u_regfile.rsp_read_data\\\[%d\\\]*} $bit]]
}
set xs [lmap inst $response { lindex [location $inst] 0 }]
set ys [lmap inst $response { lindex [location $inst] 1 }]
set anchor [list [expr {round([tcl::mathop::+ {*}$xs] / 8.0)}] [expr {round([tcl::mathop::+ {*}$ys] / 8.0)}]]
lassign $anchor anchor_x anchor_y

set address_n {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_n [pin_net [find_register [format {u_apb.req_address\\\[%d\\\]*} $bit]] QN]
}
set write_n [pin_net [find_register {u_apb.req_write$*}] QN]
set seen_n [pin_net [find_register {u_regfile.u_req_sync.sync_out$*}] QN]
set armed_n [pin_net [find_register {u_regfile.armed$*}] QN]

set row_height [um 0.27]
proc near_anchor {column row} {
  list [expr {$::anchor_x + [um [expr {0.54 * $column}]]}] [expr {$::anchor_y + $row * $::row_height}]
}

set taken [new_cell $revision_prefix.select_taken_gate NOR2x1 {*}[near_anchor -6 -2]]
attach $taken A $seen_n
attach $taken B $armed_n
set taken_net [output_net $taken Y $revision_prefix.select_taken]
set low [new_cell $revision_prefix.select_low_gate AND5x1 {*}[near_anchor -4 -2]]
set middle [new_cell $revision_prefix.select_middle_gate AND5x1 {*}[near_anchor -2 -2]]
foreach pin {A B C D E} bit {0 1 2 3 4} {
  attach $low $pin [lindex $address_n $bit]
  attach $middle $pin [lindex $address_n [expr {$bit + 5}]]
}
set high [new_cell $revision_prefix.select_high_gate AND4x1 {*}[near_anchor 0 -2]]
attach $high A [lindex $address_n 10]
attach $high B [lindex $address_n 11]
attach $high C $write_n
attach $high D $taken_net
set select [new_cell $revision_prefix.select_gate AND3x1 {*}[near_anchor 2 -2]]
attach $select A [output_net $low Y $revision_prefix.select_low]
attach $select B [output_net $middle Y $revision_prefix.select_middle]
attach $select C [output_net $high Y $revision_prefix.select_high]
set select_net [output_net $select Y $revision_prefix.select]
set select_inverter [new_cell $revision_prefix.select_inverter INVx2 {*}[near_anchor 4 -2]]
attach $select_inverter A $select_net
set select_n_net [output_net $select_inverter Y $revision_prefix.select_n]

set revision_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
  set register [lindex $response $bit]
  set high_cell [new_cell $revision_prefix.bit${bit}_high TIEHIx1 {*}[near_anchor [expr {2 * $bit - 8}] 2]]
  set low_cell [new_cell $revision_prefix.bit${bit}_low TIELOx1 {*}[near_anchor [expr {2 * $bit - 7.7}] 2]]
  set value [expr {($revision >> $bit) & 1}]
  set tie_net [output_net [expr {$value ? $high_cell : $low_cell}] [expr {$value ? "H" : "L"}] $revision_prefix.bit$bit]
  output_net [expr {$value ? $low_cell : $high_cell}] [expr {$value ? "L" : "H"}] $revision_prefix.bit${bit}_other
  set leg [new_cell $revision_prefix.leg$bit AO22x1 {*}[near_anchor [expr {2 * $bit - 8}] 1]]
  set cone [pin_net $register D]
  [$register findITerm D] disconnect
  attach $leg A1 $cone
  attach $leg A2 $select_n_net
  attach $leg B1 $tie_net
  attach $leg B2 $select_net
  attach $register D [output_net $leg Y $revision_prefix.read$bit]
  lappend revision_bits [dict create bit $bit value $value register [$register getName] \
    tie [[expr {$value ? $high_cell : $low_cell}] getName] partner [[expr {$value ? $low_cell : $high_cell}] getName] \
    leg [$leg getName]]
}
puts "revision: [format 0x%02x $revision] from 16 tie cells and 8 read legs beside [[lindex $response 0] getName]"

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
# The grid comes from the rows and macros of the base. Each cluster's cells start in three rows about its centre.
set grid_pitch 21
set plan_euclidean 17
set plan_manhattan 22
set cluster_rows {
  {flop0 SDFHx1 flop1 SDFHx1 icg ICGx2}
  {nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x2}
  {inv0 INVx1 inv1 INVx1 buf BUFx2 tielo TIELOx1 tiehi TIEHIx1}
}

set core [$block getCoreArea]
set floorplan [open $layout_dir/spare_floorplan.json w]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [format {{"x": %.3f, "y": %.3f, "count": %d, "step": %.3f, "height": %.3f}} \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$row getSiteCount] \
    [expr {[$row getSpacing] / double($dbu)}] [expr {[[$row getSite] getHeight] / double($dbu)}]]
}
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend blocked [format {[%.3f, %.3f, %.3f, %.3f]} [expr {([$box xMin] - $margin) / double($dbu)}] \
      [expr {([$box yMin] - $margin) / double($dbu)}] [expr {([$box xMax] + $margin) / double($dbu)}] \
      [expr {([$box yMax] + $margin) / double($dbu)}]]
  }
}
puts $floorplan [format {{"core": [%.3f, %.3f, %.3f, %.3f], "blocked": [%s], "rows": [%s]}} \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
  [expr {[$core yMax] / double($dbu)}] [join $blocked ", "] [join $rows ", "]]
close $floorplan
puts [exec python3 $flow_dir/spare_grid.py --floorplan $layout_dir/spare_floorplan.json --pitch $grid_pitch \
  --euclidean $plan_euclidean --manhattan $plan_manhattan --output $layout_dir/spare_grid.json]
set grid_file [open $layout_dir/spare_grid.json]
set grid_text [read $grid_file]
close $grid_file
regexp {"centres_um": \[(.*)\]} $grid_text -> centres_text
set centres [regexp -all -inline {[-0-9.]+} $centres_text]

set clusters {}
set spare_flops {}
set enable_uses {}
set index 0
foreach {centre_x centre_y} $centres {
  set prefix [format spare_c%02d $index]
  set x [um $centre_x]
  set y [um $centre_y]
  set cells {}
  set row [expr {-([llength $cluster_rows] / 2)}]
  foreach members $cluster_rows {
    set width 0
    foreach {kind master} $members {
      incr width [[$db findMaster ${master}_ASAP7_75t_L] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach {kind master} $members {
      set inst [new_cell ${prefix}_$kind $master $left [expr {$y + $row * $row_height}]]
      dict set cells $kind $inst
      incr left [[$inst getMaster] getWidth]
    }
    incr row
  }

  # Every spare input is tied low by the cluster's own TIELO, and every spare gate's output is open. Each tie cell
  # drives a net of its own, the TIEHI's with no load: sign-off's frozen check counts a cell with no net at all as
  # absent, so a later fix that took a loose tie would show as an added cell.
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
