source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl

read_design $::env(SYNTH_NETLIST)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# OUTLINE
# The core holds the synthesized cells and the macros at the target utilization, and the die is a 2:1 rectangle
# around it. Die sides snap to 0.27 um so that both core sides fall on whole sites and rows.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set snap 0.27
if {$die_width == 0} {
  # (w - 2m) (a w - 2m) = core area, solved for w
  set m $core_margin
  set a $aspect_ratio
  set b [expr {-2.0 * $m * (1.0 + $a)}]
  set c [expr {4.0 * $m * $m - $core_area}]
  set exact_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set die_width [expr {ceil($exact_width / $snap - 1e-6) * $snap}]
  set width_source "derived"
} else {
  set width_source "pinned"
}
set die_height [expr {$aspect_ratio * $die_width}]
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "OUTLINE cell area %.1f um2, macro area %.1f um2 (%d macros)" $cell_area $macro_area [llength $macros]]
puts [format "OUTLINE core area at %.0f%% %.1f um2, die width %.2f um (%s)" [expr {100 * $target_utilization}] \
  $core_area $die_width $width_source]
puts [format "OUTLINE die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "OUTLINE starting utilization %.2f%%" [expr {100 * $start_utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO PLACEMENT
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

foreach {role pattern} $macro_roles {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "macro role $role matches [llength $found] instances with $pattern"
  }
  set sram($role) [$block findInst [lindex $found 0]]
}

proc macro_width {role} {
  return [microns [[$::sram($role) getMaster] getWidth]]
}

proc macro_height {role} {
  return [microns [[$::sram($role) getMaster] getHeight]]
}

proc put_macro {role x y orientation} {
  place_macro -macro_name [$::sram($role) getName] -location [list $x $y] -orientation $orientation
  $::sram($role) setPlacementStatus FIRM
  set box [$::sram($role) getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $role lies outside the core at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  puts [format "MACRO %-8s %-16s %s at %.3f %.3f to %.3f %.3f" $role [[$::sram($role) getMaster] getName] \
    $orientation [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The four 256x128 take the top of the core, west to east: row sum 0 (MY), channel, row sum 1 (R0), prefix 0 (MY),
# channel, prefix 1 (R0). Each pair faces its channel with its pin edge, and the outer macros stand flush with the
# core's sides, so that no narrow strip of rows is left beside them. The space that remains sits between the
# pinless backs of row sum 1 and prefix 0.
# place_macro moves a macro by up to one M4 pitch to put its pins on the tracks, so the band starts that much
# lower to stay inside the core.
set band_height [macro_height rowsum0]
set band_bottom [expr {$core_top - $band_height - 0.048}]
set wide [macro_width rowsum0]
set back_gap [expr {2.0 * $macro_halo}]
set channel [expr {($core_width - 4.0 * $wide - $back_gap) / 2.0}]
set channel [expr {floor($channel / 0.054) * 0.054}]
set back_gap [expr {$core_width - 4.0 * $wide - 2.0 * $channel}]
puts [format "BAND channels %.3f um, rows in them %.3f um, gap between the pairs %.3f um" \
  $channel [expr {$channel - 2.0 * $macro_halo}] $back_gap]

put_macro rowsum0 $core_left $band_bottom MY
put_macro rowsum1 [expr {$core_left + $wide + $channel}] $band_bottom R0
put_macro prefix0 [expr {$core_right - 2.0 * $wide - $channel}] $band_bottom MY
put_macro prefix1 [expr {$core_right - $wide}] $band_bottom R0

# The alpha pair stands under row sum 0 against the west side, pins facing east to the combiner, with the row pins
# on the west side below it.
set alpha_top [expr {$band_bottom - 2.0 * $macro_halo}]
set alpha0_bottom [expr {$alpha_top - [macro_height alpha0]}]
set alpha1_bottom [expr {$alpha0_bottom - 2.0 * $macro_halo - [macro_height alpha1]}]
put_macro alpha0 $core_left $alpha0_bottom MY
put_macro alpha1 $core_left $alpha1_bottom MY

# The point pair stands back to back under the middle of the band, in the inverter, pins facing out to either side.
# Wires between the two halves of the inverter cross over it on M5 to M7 and under the band through a corridor.
set point_top [expr {$band_bottom - 2.0 * $macro_halo - $point_corridor}]
set point_bottom [expr {$point_top - [macro_height point0]}]
set middle [expr {$core_left + 2.0 * $wide + $channel + $back_gap / 2.0}]
put_macro point0 [expr {$middle - $macro_halo - [macro_width point0]}] $point_bottom R0
put_macro point1 [expr {$middle + $macro_halo}] $point_bottom MY

# CHANNEL BLOCKAGES
# Global placement keeps cells out of the channels, which stay for the macro pins' routing. The blockages are soft,
# since the channel rows hold fixed taps, and legalization may still put a cell there.
proc channel_blockage {left_role right_role} {
  set left [microns [[$::sram($left_role) getBBox] xMax]]
  set right [microns [[$::sram($right_role) getBBox] xMin]]
  set bottom [microns [[$::sram($left_role) getBBox] yMin]]
  set top [microns [[$::sram($left_role) getBBox] yMax]]
  create_blockage -region [list $left $bottom $right $top] -soft
}
channel_blockage rowsum0 rowsum1
channel_blockage prefix0 prefix1

# ROWS AND TAPS
# Rows are cut back by the halo around every macro, and rows shorter than the tap reach are removed.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $min_row_width

# PINS
# A layout that must keep the pins of an earlier one takes them from its pin table.
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
  source $flow_dir/pins_table.tcl
} else {
  source $flow_dir/pins.tcl
}

# SCAN FLOPS
# The constraints follow the swap, since they bind to the instances by name.
swap_scan_flops
read_constraints

# POWER GRID
source $flow_dir/pdn.tcl

# HALOS
# The placement halos go in after the grid, which would take them for obstructions and stop its stripes short of
# the last rail under a macro.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# RESULTS
write_db $layout_dir/2_floorplan.odb
write_def $layout_dir/2_floorplan.def
