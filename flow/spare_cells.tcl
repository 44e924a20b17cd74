# Sourced by spare.tcl, on a routed layout, and by spare_place.tcl, at placement, once block, db, dbu, layout_dir
# and flow_dir are set.

# CELLS AND NETS
set added {}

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

# REVISION
# The ID's revision byte gets a TIEHI and a TIELO for each bit beside the register file, each on a net of its own,
# and a read leg for each bit from its own tie net: an AND-OR in front of the response register that takes the tie
# while the core answers a read of the ID, and the base cone otherwise. The base cone still reads the revision that
# synthesis folded into its gates, which the leg overrides. The select is built from the registers that the RTL's
# read decode uses: the request taken (the synchronized request and armed), no write, and address 0x000. An SDFH
# has QN only, so each register is read inverted. Where synthesis kept the RTL's own tie cell inside the decode, it
# stays there under another name.
proc near_anchor {column row} {
  list [expr {$::anchor_x + [um [expr {0.54 * $column}]]}] [expr {$::anchor_y + $row * $::row_height}]
}

proc build_revision {revision} {
  set prefix u_regfile.u_revision
  set response {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend response [find_register [format {u_regfile.rsp_read_data\\\[%d\\\]*} $bit]]
  }
  set xs [lmap inst $response { lindex [location $inst] 0 }]
  set ys [lmap inst $response { lindex [location $inst] 1 }]
  set ::anchor_x [expr {round([tcl::mathop::+ {*}$xs] / 8.0)}]
  set ::anchor_y [expr {round([tcl::mathop::+ {*}$ys] / 8.0)}]
  set ::row_height [um 0.27]

  set address_n {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend address_n [pin_net [find_register [format {u_apb.req_address\\\[%d\\\]*} $bit]] QN]
  }
  set write_n [pin_net [find_register {u_apb.req_write$*}] QN]
  set seen_n [pin_net [find_register {u_regfile.u_req_sync.sync_out$*}] QN]
  set armed_n [pin_net [find_register {u_regfile.armed$*}] QN]

  set taken [new_cell $prefix.select_taken_gate NOR2x1 {*}[near_anchor -6 -2]]
  attach $taken A $seen_n
  attach $taken B $armed_n
  set taken_net [output_net $taken Y $prefix.select_taken]
  set low [new_cell $prefix.select_low_gate AND5x1 {*}[near_anchor -4 -2]]
  set middle [new_cell $prefix.select_middle_gate AND5x1 {*}[near_anchor -2 -2]]
  foreach pin {A B C D E} bit {0 1 2 3 4} {
    attach $low $pin [lindex $address_n $bit]
    attach $middle $pin [lindex $address_n [expr {$bit + 5}]]
  }
  set high [new_cell $prefix.select_high_gate AND4x1 {*}[near_anchor 0 -2]]
  attach $high A [lindex $address_n 10]
  attach $high B [lindex $address_n 11]
  attach $high C $write_n
  attach $high D $taken_net
  set select [new_cell $prefix.select_gate AND3x1 {*}[near_anchor 2 -2]]
  attach $select A [output_net $low Y $prefix.select_low]
  attach $select B [output_net $middle Y $prefix.select_middle]
  attach $select C [output_net $high Y $prefix.select_high]
  set select_net [output_net $select Y $prefix.select]
  set select_inverter [new_cell $prefix.select_inverter INVx2 {*}[near_anchor 4 -2]]
  attach $select_inverter A $select_net
  set select_n_net [output_net $select_inverter Y $prefix.select_n]

  set bits {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set register [lindex $response $bit]
    foreach kind {high low} {
      set synthesized [$::block findInst $prefix.bit${bit}_$kind]
      if {$synthesized ne "NULL" && ![$synthesized rename $prefix.decode_bit$bit]} {
        error "could not rename [$synthesized getName]"
      }
    }
    set high_cell [new_cell $prefix.bit${bit}_high TIEHIx1 {*}[near_anchor [expr {2 * $bit - 8}] 2]]
    set low_cell [new_cell $prefix.bit${bit}_low TIELOx1 {*}[near_anchor [expr {2 * $bit - 7.7}] 2]]
    set value [expr {($revision >> $bit) & 1}]
    set tie_net [output_net [expr {$value ? $high_cell : $low_cell}] [expr {$value ? "H" : "L"}] $prefix.bit$bit]
    set other_net [output_net [expr {$value ? $low_cell : $high_cell}] [expr {$value ? "L" : "H"}] \
      $prefix.bit${bit}_other]
    set leg [new_cell $prefix.leg$bit AO22x1 {*}[near_anchor [expr {2 * $bit - 8}] 1]]
    set cone [pin_net $register D]
    [$register findITerm D] disconnect
    attach $leg A1 $cone
    attach $leg A2 $select_n_net
    attach $leg B1 $tie_net
    attach $leg B2 $select_net
    attach $register D [output_net $leg Y $prefix.read$bit]
    lappend bits [dict create bit $bit value $value register [$register getName] \
      tie [[expr {$value ? $high_cell : $low_cell}] getName] partner [[expr {$value ? $low_cell : $high_cell}] getName] \
      leg [$leg getName] nets [list $tie_net $other_net]]
  }
  puts "revision: [format 0x%02x $revision] from 16 tie cells and 8 read legs beside [[lindex $response 0] getName]"
  return $bits
}

# SPARE GRID
# The grid comes from the rows, the macros and their halos. flow/spare_grid.py lays it and adds clusters where the
# SRAM edges leave sites outside the planning bounds.
proc spare_centres {pitch euclidean manhattan} {
  global block dbu layout_dir flow_dir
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
  puts [exec python3 $flow_dir/spare_grid.py --floorplan $layout_dir/spare_floorplan.json --pitch $pitch \
    --euclidean $euclidean --manhattan $manhattan --output $layout_dir/spare_grid.json]
  set grid_file [open $layout_dir/spare_grid.json]
  set grid_text [read $grid_file]
  close $grid_file
  regexp {"centres_um": \[(.*)\]} $grid_text -> centres_text
  regexp -all -inline {[-0-9.]+} $centres_text
}

# CLUSTER
# Each cluster's cells start in three rows about its centre. Every spare input is tied low by the cluster's own
# TIELO. Each tie cell drives a net of its own, the TIEHI's with no load: sign-off's frozen check counts a cell with
# no net at all as absent, so a later fix that took a loose tie would show as an added cell.
set cluster_rows {
  {flop0 SDFHx1 flop1 SDFHx1 icg ICGx2}
  {nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x2}
  {inv0 INVx1 inv1 INVx1 buf BUFx2 tielo TIELOx1 tiehi TIEHIx1}
}

proc place_cluster {prefix x y} {
  set cells {}
  set row [expr {-([llength $::cluster_rows] / 2)}]
  foreach members $::cluster_rows {
    set width 0
    foreach {kind master} $members {
      incr width [[$::db findMaster ${master}_ASAP7_75t_L] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach {kind master} $members {
      set inst [new_cell ${prefix}_$kind $master $left [expr {$y + $row * $::row_height}]]
      dict set cells $kind $inst
      incr left [[$inst getMaster] getWidth]
    }
    incr row
  }
  return $cells
}
