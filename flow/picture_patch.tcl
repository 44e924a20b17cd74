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

# PATCH CELLS
# Highlight groups in the viewer's fixed colours: the new registers in red (4), the copied logic in yellow (1),
# and the response registers whose data input the patch rewired in green (0).
set registers {}
set logic {}
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_sequencer.stall_cycles*} $name]} {
    lappend registers $name
  } elseif {[string match {eco11_*} $name]} {
    lappend logic $name
  } elseif {[string match {u_regfile.rsp_error*} $name]
            || ([regexp {^u_regfile\.rsp_read_data\\\[(\d+)\\\]} $name -> bit] && $bit < 24)} {
    lappend rewired $name
  }
}

proc draw_patch {} {
  set block [ord::get_db_block]
  foreach name $::registers {
    gui::highlight_inst $name 4
  }
  foreach name $::logic {
    gui::highlight_inst $name 1
  }
  foreach name $::rewired {
    gui::highlight_inst $name 0
  }

  set die [$block getDieArea]
  set right [expr {[ord::dbu_to_microns [$die xMax]] + 4}]
  set top [ord::dbu_to_microns [$die yMax]]
  set y [expr {$top - 4}]
  foreach {colour text} [list #ff0000 "new stall count registers: [llength $::registers]" \
                           #ffff00 "copied logic: [llength $::logic] cells" \
                           #00ff00 "response registers rewired: [llength $::rewired]"] {
    gui::add_label $right $y $text "top left" $colour 11
    set y [expr {$y - 5}]
  }
  gui::add_label $right [expr {$y - 4}] "Every other cell is that of release 1.0, in place." "top left" white 10

  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.2}]
  save_image -resolution $resolution -area [list -10 -10 [expr {$right + 90}] [expr {$top + 4}]] $::env(LAYOUT_PNG)
}

# The viewer only warns when the image cannot be written
file delete $::env(LAYOUT_PNG)
gui::show draw_patch false
if {![file exists $::env(LAYOUT_PNG)]} {
  error "no picture written to $::env(LAYOUT_PNG)"
}
