set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# SPARE CELLS
# Highlight groups in the viewer's fixed colours: the spare flops in red (4), the other spare cells in yellow (1),
# the delay cells of their scan links in green (0), and the revision's tie cells, select and read legs in violet (3).
set flops {}
set gates {}
set delays {}
set revision {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {spare_hold_*} $name]} {
    lappend delays $name
  } elseif {[string match {spare_c*} $name]} {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $name
    } else {
      lappend gates $name
    }
  } elseif {[string match {u_regfile.u_revision.*} $name]} {
    lappend revision $name
  }
}

proc draw_spares {} {
  set block [ord::get_db_block]
  foreach name $::flops {
    gui::highlight_inst $name 4
  }
  foreach name $::gates {
    gui::highlight_inst $name 1
  }
  foreach name $::delays {
    gui::highlight_inst $name 0
  }
  foreach name $::revision {
    gui::highlight_inst $name 3
  }

  set die [$block getDieArea]
  set right [expr {[ord::dbu_to_microns [$die xMax]] + 4}]
  set top [ord::dbu_to_microns [$die yMax]]
  set y [expr {$top - 4}]
  foreach {colour text} [list #ff0000 "spare flops: [llength $::flops]" \
                           #ffff00 "other spare cells: [llength $::gates]" \
                           #00ff00 "delay cells of spare scan links: [llength $::delays]" \
                           #c060ff "revision ties, select and legs: [llength $::revision]"] {
    gui::add_label $right $y $text "top left" $colour 11
    set y [expr {$y - 5}]
  }
  gui::add_label $right [expr {$y - 4}] "Every other cell is that of release 1.1, in place." "top left" white 10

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
gui::show draw_spares false
if {![file exists $::env(LAYOUT_PNG)]} {
  error "no picture written to $::env(LAYOUT_PNG)"
}
