set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# UNITS
# Highlight group, its fixed colour in the viewer (repeated for the key), name prefixes, key text
set units {
  0 #00ff00 {u_ingress.}                      {row ingress}
  1 #ffff00 {u_combiner.}                     {column combiner}
  2 #00ffff {u_inverter.}                     {batch inverter}
  3 #ff00ff {u_quotient.}                     {quotient stage}
  5 #008000 {u_apb. u_regfile. u_sequencer.}  {APB, register file, sequencer}
  4 #ff0000 {u_stall.}                        {stall control}
}
set other_colour #a0a0a0

proc unit_group {name} {
  foreach {group colour prefixes text} $::units {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $group
      }
    }
  }
  return -1
}

# CELLS BY NAME
# Registers, clock gates and ties keep their unit in the name. Fill, decap and tap cells are left out.
array set group_of {}
set macros {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set group_of([$inst getName]) [unit_group [$inst getName]]
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]
      || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set group [unit_group $name]
  if {$group < 0 && ([string match _* $name] || [string match remap* $name])} {
    lappend logic $name
  }
  set group_of($name) $group
}

# LOGIC BY CONNECTION
# Synthesis flattened the design and left the combinational cells with generic names (_123_), as
# the timing repair did with the cells it remapped (remap123). Each of them takes the unit of the
# nearest named cell or macro through the netlist, by majority of its neighbours at that distance.
# Labels travel only through such cells, never through buffers or registers, and skip clock nets
# and nets of more than 32 pins, so that control fan-out does not pull logic across units. Repair
# buffers (hold, rebuffer, input, output, ...) stay in "other".
array set free {}
foreach name $logic {
  set free($name) 1
}
array set nets_of {}
array set members {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] < 2 || [llength $pins] > 32} {
    continue
  }
  set net_id [$net getId]
  set names {}
  foreach pin $pins {
    set name [[$pin getInst] getName]
    lappend names $name
    lappend nets_of($name) $net_id
  }
  set members($net_id) $names
}

set frontier {}
foreach name [array names group_of] {
  if {$group_of($name) >= 0} {
    lappend frontier $name
  }
}
while {[llength $frontier] > 0} {
  array unset votes
  array set votes {}
  foreach name $frontier {
    if {![info exists nets_of($name)]} {
      continue
    }
    set group $group_of($name)
    foreach net_id $nets_of($name) {
      foreach member $members($net_id) {
        if {[info exists free($member)]} {
          dict incr votes($member) $group
        }
      }
    }
  }
  set frontier {}
  foreach name [array names votes] {
    set best -1
    set best_count 0
    dict for {group count} $votes($name) {
      if {$count > $best_count} {
        set best $group
        set best_count $count
      }
    }
    set group_of($name) $best
    unset free($name)
    lappend frontier $name
  }
}

# COUNTS
array set by_name {}
array set by_connection {}
foreach {group colour prefixes text} $units {
  set by_name($group) 0
  set by_connection($group) 0
}
set by_name(-1) 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists group_of($name)] || [[$inst getMaster] isBlock]} {
    continue
  }
  set group $group_of($name)
  if {$group >= 0 && [unit_group $name] < 0} {
    incr by_connection($group)
  } else {
    incr by_name($group)
  }
}
puts [format "%-32s %8s %8s %8s" unit named logic total]
foreach {group colour prefixes text} $units {
  puts [format "%-32s %8d %8d %8d" $text $by_name($group) $by_connection($group) \
    [expr {$by_name($group) + $by_connection($group)}]]
}
puts [format "%-32s %8d %8s %8d" other $by_name(-1) - $by_name(-1)]
puts "logic cells not reached: [array size free]"
foreach {group colour prefixes text} $units {
  if {$by_name($group) == 0} {
    error "no cell of the $text ($prefixes) in $::env(LAYOUT_DEF)"
  }
}

# PICTURE
proc draw_units {} {
  set block [ord::get_db_block]
  # Cells left out of every group are drawn in the neutral outline colour
  foreach {name group} [array get ::group_of] {
    if {$group >= 0} {
      gui::highlight_inst $name $group
    }
  }

  # Key to the right of the die
  set die [$block getDieArea]
  set right [expr {[ord::dbu_to_microns [$die xMax]] + 4}]
  set top [ord::dbu_to_microns [$die yMax]]
  set y [expr {$top - 4}]
  foreach {group colour prefixes text} $::units {
    set cells [expr {$::by_name($group) + $::by_connection($group)}]
    gui::add_label $right $y "$text: $cells cells" "top left" $colour 11
    set y [expr {$y - 4.5}]
    gui::add_label [expr {$right + 3}] $y [join [string map {. *} $prefixes] {, }] "top left" $colour 9
    set y [expr {$y - 6}]
  }
  gui::add_label $right $y "other (grey): clock tree, port buffers, resets, scan" "top left" $::other_colour 11
  set y [expr {$y - 5}]
  gui::add_label $right $y "enable tree, and repair buffers (hold*, rebuffer*)," "top left" $::other_colour 11
  set y [expr {$y - 5}]
  gui::add_label $right $y "which keep no unit name: $::by_name(-1) cells" "top left" $::other_colour 11
  set y [expr {$y - 9}]
  foreach line [list \
    "Registers, clock gates and ties are shaded by name." \
    "Generic logic (_N_, remapN) takes the unit of the" \
    "nearest named cell through the netlist ([array size ::free] reach" \
    "none and stay grey)." \
    "Fill, decap and tap cells are not drawn." \
    "Routing is hidden. Port pins are the markers outside" \
    "the die edge, in the colour of their layer." \
  ] {
    gui::add_label $right $y $line "top left" white 10
    set y [expr {$y - 5}]
  }

  # Labels of side-by-side narrow macros are staggered so they do not overlap
  set narrow 0
  foreach inst $::macros {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set size 9
    if {[ord::dbu_to_microns [$box getDX]] < 12} {
      set size 8
      set y [expr {$y + ($narrow % 2 ? -6 : 6)}]
      incr narrow
    }
    set lines [split [string map {\\ {}} [$inst getName]] .]
    set y [expr {$y + 2.5 * ([llength $lines] - 1) / 2.0}]
    foreach line $lines {
      gui::add_label $x $y $line center white $size
      set y [expr {$y - 2.5}]
    }
  }

  # Port groups
  set die_left [ord::dbu_to_microns [$die xMin]]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set die_bottom [ord::dbu_to_microns [$die yMin]]
  foreach {prefix text} {s_axis_row_ s_axis_row s_axis_pq_ s_axis_pq m_axis_q_ m_axis_q p APB} {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
      if {[string first $prefix [$bterm getName]] == 0} {
        set box [$bterm getBBox]
        lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
        lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
      }
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    if {[lindex $xs end] <= $die_left + 1} {
      gui::add_label [expr {$die_left - 4}] $y $text "right center" white 10
    } elseif {[lindex $xs 0] >= $die_right - 1} {
      gui::add_label [expr {$die_right + 4}] $y $text "left center" white 10
    } else {
      gui::add_label $x [expr {$die_bottom - 4}] $text "top center" white 10
    }
  }

  # Signal nets stay visible for their port pins, with every wire hidden
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.2}]
  set area [list -20 -10 [expr {$right + 100}] [expr {$top + 4}]]
  save_image -resolution $resolution -area $area $::env(LAYOUT_PNG)
}

# The viewer only warns when the image cannot be written
file delete $::env(LAYOUT_PNG)
gui::show draw_units false
if {![file exists $::env(LAYOUT_PNG)]} {
  error "no picture written to $::env(LAYOUT_PNG)"
}
