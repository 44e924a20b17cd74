# Sourced by place.tcl after the timing-driven placement, where SPARE_REVISION is set. The spare clusters and the
# revision's tie cells and read legs go in before the scan chains are stitched, so that the spare flops join the
# chains by location and the tree builder clocks them like any other register.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set revision $::env(SPARE_REVISION)
set spare_cells {}

proc um {value} {
  expr {round($value * $::dbu)}
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
  lappend ::spare_cells $inst
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "net $name would take the name of a net or cell"
  }
  odb::dbNet_create $::block $name
}

# scan_en and the clock root are held against repair, and are released only while a pin joins them.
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

# REVISION
# Synthesis folds the RTL's tie cells into the read decode, so each bit of the revision byte gets a TIEHI and a
# TIELO beside the register file, each on a net of its own, and an AO22 read leg in front of its response
# register. The leg takes the tie while the core answers a read of the ID, and the folded cone otherwise. Its
# select is built from the registers that the RTL's read decode uses: the request taken (the synchronized request
# and armed), no write, and address 0x000. An SDFH has QN only, so each register is read inverted.
set revision_prefix u_regfile.u_revision
set response {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend response [find_register [format {u_regfile.rsp_read_data\\\[%d\\\]*} $bit]]
}
set xs [lmap inst $response { lindex [location $inst] 0 }]
set ys [lmap inst $response { lindex [location $inst] 1 }]
set anchor_x [expr {round([tcl::mathop::+ {*}$xs] / 8.0)}]
set anchor_y [expr {round([tcl::mathop::+ {*}$ys] / 8.0)}]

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

set tie_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
  set register [lindex $response $bit]

  # Synthesis keeps the RTL's used tie cell inside the read decode. It stays there under another name, since the
  # leg overrides the decode on every read of the ID.
  foreach kind {high low} {
    set synthesized [$block findInst $revision_prefix.bit${bit}_$kind]
    if {$synthesized ne "NULL"} {
      if {![$synthesized rename $revision_prefix.decode_bit$bit]} {
        error "could not rename [$synthesized getName]"
      }
    }
  }
  set high_cell [new_cell $revision_prefix.bit${bit}_high TIEHIx1 {*}[near_anchor [expr {2 * $bit - 8}] 2]]
  set low_cell [new_cell $revision_prefix.bit${bit}_low TIELOx1 {*}[near_anchor [expr {2 * $bit - 7.7}] 2]]
  set value [expr {($revision >> $bit) & 1}]
  set tie_net [output_net [expr {$value ? $high_cell : $low_cell}] [expr {$value ? "H" : "L"}] $revision_prefix.bit$bit]
  lappend tie_nets $tie_net
  lappend tie_nets [output_net [expr {$value ? $low_cell : $high_cell}] [expr {$value ? "L" : "H"}] \
    $revision_prefix.bit${bit}_other]
  set leg [new_cell $revision_prefix.leg$bit AO22x1 {*}[near_anchor [expr {2 * $bit - 8}] 1]]
  set cone [pin_net $register D]
  [$register findITerm D] disconnect
  attach $leg A1 $cone
  attach $leg A2 $select_n_net
  attach $leg B1 $tie_net
  attach $leg B2 $select_net
  attach $register D [output_net $leg Y $revision_prefix.read$bit]
}
puts "revision: [format 0x%02x $revision] from 16 tie cells and 8 read legs beside [[lindex $response 0] getName]"

# SPARE CLUSTERS
# A grid over the rows, less the macros and their halos, with clusters added where the SRAM edges leave sites
# outside the planning bounds. The bounds sit 3 um inside the 20 um and 25 um of the final check, for the spread
# of a cluster and for legalization. Each cluster's cells start in three rows about its centre.
set grid_pitch 21
set plan_euclidean 17
set plan_manhattan 22
set cluster_rows {
  {flop0 SDFHx1 flop1 SDFHx1 icg ICGx2}
  {nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x2}
  {inv0 INVx1 inv1 INVx1 buf BUFx2 tielo TIELOx1 tiehi TIEHIx1}
}

set core [$block getCoreArea]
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
set floorplan [open $layout_dir/spare_floorplan.json w]
puts $floorplan [format {{"core": [%.3f, %.3f, %.3f, %.3f], "blocked": [%s], "rows": [%s]}} \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
  [expr {[$core yMax] / double($dbu)}] [join $blocked ", "] [join $rows ", "]]
close $floorplan
puts [exec python3 $flow_dir/spare_grid.py --floorplan $layout_dir/spare_floorplan.json --pitch $grid_pitch \
  --euclidean $plan_euclidean --manhattan $plan_manhattan --output $layout_dir/spare_grid.json]
set grid_file [open $layout_dir/spare_grid.json]
regexp {"centres_um": \[(.*)\]} [read $grid_file] -> centres_text
close $grid_file
set centres [regexp -all -inline {[-0-9.]+} $centres_text]

# CORRIDOR MOUTHS
# Every wire between the two halves of the inverter passes the corridor between the point pair and the macro
# band. Clusters of the grid row that falls into the corridor above the point pair overflowed its horizontal
# edges by one track at global route (run 19), so a centre there moves sideways until it stands corridor_clearance
# clear of the pair's halos. From there a cluster still reaches the middle of the corridor within the planning
# bounds, since the pair is 21 um wide.
set corridor_clearance 6.0
set point_boxes {}
set band_bottom {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
  if {[string match *u_point* [$inst getName]]} {
    lappend point_boxes [list [expr {([$box xMin] - $margin) / double($dbu)}] [expr {([$box xMax] + $margin) / double($dbu)}] \
      [expr {([$box yMax] + $margin) / double($dbu)}]]
  } elseif {[string match *u_rowsum* [$inst getName]] || [string match *u_prefix* [$inst getName]]} {
    set bottom [expr {([$box yMin] - $margin) / double($dbu)}]
    if {$band_bottom eq "" || $bottom < $band_bottom} {
      set band_bottom $bottom
    }
  }
}
set corridor_left [tcl::mathfunc::min {*}[lmap box $point_boxes { lindex $box 0 }]]
set corridor_right [tcl::mathfunc::max {*}[lmap box $point_boxes { lindex $box 1 }]]
set corridor_bottom [tcl::mathfunc::min {*}[lmap box $point_boxes { lindex $box 2 }]]
set moved {}
foreach {centre_x centre_y} $centres {
  if {$centre_y > $corridor_bottom && $centre_y < $band_bottom
      && $centre_x > $corridor_left - $corridor_clearance && $centre_x < $corridor_right + $corridor_clearance} {
    if {$centre_x - $corridor_left < $corridor_right - $centre_x} {
      set centre_x [expr {$corridor_left - $corridor_clearance}]
    } else {
      set centre_x [expr {$corridor_right + $corridor_clearance}]
    }
  }
  lappend moved $centre_x $centre_y
}
set centres $moved

# Every spare input is tied low by the cluster's own TIELO, and every spare output drives a net of its own with
# no load, the TIEHI's too, so that a later fix only reconnects pins. The spare flops hang
# on the clock root and scan_en like every other register, and the tree builder and the scan enable tree take
# them from there.
set clock_root [[[$block findBTerm clk] getNet] getName]
set scan_enable_root [[$block findBTerm scan_en] getNet]
set clusters 0
foreach {centre_x centre_y} $centres {
  set prefix [format spare_c%02d $clusters]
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

  set low_net [output_net [dict get $cells tielo] L ${prefix}_low]
  lappend tie_nets $low_net [output_net [dict get $cells tiehi] H ${prefix}_high]
  foreach kind {icg nand2 nor2 aoi22 oai22 xor2 inv0 inv1 buf} {
    set inst [dict get $cells $kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        attach $inst [[$iterm getMTerm] getName] $low_net
      } elseif {[$iterm isOutputSignal]} {
        output_net $inst [[$iterm getMTerm] getName] ${prefix}_${kind}_out
      }
    }
    $inst setDoNotTouch 1
  }
  foreach kind {flop0 flop1} {
    set flop [dict get $cells $kind]
    attach $flop D $low_net
    attach $flop CLK [$block findNet $clock_root]
    attach $flop SE $scan_enable_root
    output_net $flop QN ${prefix}_${kind}_scan
  }
  foreach kind {tielo tiehi} {
    [dict get $cells $kind] setDoNotTouch 1
  }
  incr clusters
}

# Repair leaves the tie nets alone: a buffer on one would be one more cell that a fix must step around.
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spare: $clusters clusters, [llength $spare_cells] cells with the revision's"
