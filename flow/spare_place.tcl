# Sourced by place.tcl after the timing-driven placement, where SPARE_REVISION is set. The spare clusters and the
# revision's tie cells and read legs go in before the scan chains are stitched, so that the spare flops join the
# chains by location and the tree builder clocks them like any other register.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set revision $::env(SPARE_REVISION)
source $flow_dir/spare_cells.tcl

# REVISION
set tie_nets {}
foreach entry [build_revision $revision] {
  lappend tie_nets {*}[dict get $entry nets]
}

# SPARE CLUSTERS
# The planning bounds sit 3 um inside the 20 um and 25 um of the final check, for the spread of a cluster and for
# legalization.
set centres [spare_centres 21 17 22]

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

# Every spare output drives a net of its own with no load, so that a later fix only reconnects pins. The spare
# flops hang on the clock root and scan_en like every other register, and the tree builder and the scan enable
# tree take them from there.
set clock_root [[[$block findBTerm clk] getNet] getName]
set scan_enable_root [[$block findBTerm scan_en] getNet]
set clusters 0
foreach {centre_x centre_y} $centres {
  set prefix [format spare_c%02d $clusters]
  set x [um $centre_x]
  set y [um $centre_y]
  set cells [place_cluster $prefix $x $y]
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
puts "spare: $clusters clusters, [llength $added] cells with the revision's"
