set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# UNITS
# Highlight group, key colour (the group's own), name prefixes, legend text
set units {
  0 #00ff00 {u_ingress.}                      {row ingress}
  1 #ffff00 {u_combiner.}                     {column combiner}
  2 #00ffff {u_inverter.}                     {batch inverter}
  3 #ff00ff {u_quotient.}                     {quotient stage}
  5 #008000 {u_apb. u_regfile. u_sequencer.}  {APB, register file, sequencer}
  4 #ff0000 {u_stall.}                        {stall control}
}
set other_group 7
set other_colour #0000ff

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
set named 0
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
  if {$group >= 0} {
    incr named
  } elseif {[string match _* $name] || [string match remap* $name]} {
    lappend logic $name
  }
  set group_of($name) $group
}

# LOGIC BY CONNECTION
# Synthesis flattened the design and gave the combinational cells generic names (_123_), as the
# timing repair did its remapped cells (remap123). Each of them takes the unit of the nearest
# named cell or macro through the netlist, by majority at equal distance. Clock, reset and scan
# enable trees are not followed, nor any net with more than 32 pins, so control fan-out does not
# pull logic across units. Repair buffers (hold, rebuffer, input, output, ...) stay in "other".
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
set by_connection(-1) 0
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

# PICTURE
proc draw_units {} {
  set block [ord::get_db_block]
  foreach {name group} [array get ::group_of] {
    if {$group >= 0} {
      gui::highlight_inst $name $group
    } else {
      gui::highlight_inst $name $::other_group
    }
  }

  # Key to the right of the die
  set die [$block getDieArea]
  set right [expr {[ord::dbu_to_microns [$die xMax]] + 4}]
  set top [ord::dbu_to_microns [$die yMax]]
  set y [expr {$top - 4}]
  foreach {group colour prefixes text} $::units {
    gui::add_label $right $y "$text ([join [string map {. *} $prefixes] {, }])" "top left" $colour 12
    set y [expr {$y - 7}]
  }
  gui::add_label $right $y "other: clock tree, port buffers, resets, scan" "top left" $::other_colour 12
  set y [expr {$y - 5}]
  gui::add_label $right $y "enable, and repair buffers, which keep no unit name" "top left" $::other_colour 12
  set y [expr {$y - 9}]
  foreach line {
    "Registers, clock gates and ties are shaded by name."
    "Generic logic (_N_, remapN) takes the unit of the"
    "nearest named cell through the netlist."
    "Fill, decap and tap cells are not drawn."
    "Routing is hidden."
  } {
    gui::add_label $right $y $line "top left" white 10
    set y [expr {$y - 5}]
  }

  foreach inst $::macros {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y [string map {\\ {}} [$inst getName]] center white 9
  }

  set options {}
  foreach control {
    "Layers/*" "Nets/*" "Shape Types/Routing/*" "Instances/Physical/*"
    "Misc/Instances/Names" "Misc/Instances/Pins" "Misc/Instances/Blockages"
  } {
    lappend options -display_option [list $control false]
  }
  foreach control {"Shape Types/Pins" "Misc/Labels" "Misc/Scale bar"} {
    lappend options -display_option [list $control true]
  }
  set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.15}]
  set area [list -6 -6 [expr {$right + 90}] [expr {$top + 6}]]
  save_image -resolution $resolution -area $area {*}$options $::env(LAYOUT_PNG)
}
gui::show draw_units false
