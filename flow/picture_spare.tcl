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

# SPARE CELLS
# Highlight groups in the viewer's fixed colours: the spare flops in red (4), the other spare cells in yellow (1),
# the delay cells of their scan links in green (0), and the revision's tie cells, select and read legs in violet (3).
# On a metal-only revision the spares that it used are cyan (2).
set used_spares {}
if {[info exists ::env(METAL_SUMMARY)]} {
  set summary [open $::env(METAL_SUMMARY)]
  regexp {"spares_used": \[([^\]]*)\]} [read $summary] -> listed
  close $summary
  set used_spares [regexp -all -inline {spare_\w+} $listed]
  if {![llength $used_spares]} {
    error "no spares_used in $::env(METAL_SUMMARY)"
  }
}
set flops {}
set gates {}
set delays {}
set revision {}
set used {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $used_spares} {
    lappend used $name
  } elseif {[string match {spare_hold_*} $name]} {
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
  set clusters {}
  foreach name $::used {
    gui::highlight_inst $name 2
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        gui::highlight_net [$net getName] 2
      }
    }
    regexp {^spare_(c\d+)_} $name -> cluster
    lassign [$inst getLocation] x y
    dict set clusters $cluster [list $x $y]
  }
  dict for {cluster place} $clusters {
    lassign $place x y
    gui::add_label [expr {[ord::dbu_to_microns $x] + 3}] [ord::dbu_to_microns $y] $cluster "bottom left" #00ffff 10
  }

  set die [$block getDieArea]
  set right [expr {[ord::dbu_to_microns [$die xMax]] + 4}]
  set top [ord::dbu_to_microns [$die yMax]]
  set y [expr {$top - 4}]
  set labels [list #ff0000 "free spare flops: [llength $::flops]" \
                #ffff00 "other free spare cells: [llength $::gates]" \
                #00ff00 "delay cells of spare scan links: [llength $::delays]" \
                #c060ff "revision ties, select and legs: [llength $::revision]"]
  if {[llength $::used]} {
    lappend labels #00ffff "spare cells used by release 1.3: [llength $::used]"
  }
  foreach {colour text} $labels {
    gui::add_label $right $y $text "top left" $colour 11
    set y [expr {$y - 5}]
  }
  set base [expr {[llength $::used] ? "1.2" : "1.1"}]
  gui::add_label $right [expr {$y - 4}] "Every other cell is that of release $base, in place." "top left" white 10
  if {[llength $::used]} {
    gui::add_label $right [expr {$y - 9}] "Cyan wires are the nets that used spares drive." "top left" white 10
  }

  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.2}]
  # The labels keep their size in pixels, so a coarser picture needs a wider margin for them.
  set margin [expr {90 * max(1.0, $resolution / 0.2)}]
  save_image -resolution $resolution -area [list -10 -10 [expr {$right + $margin}] [expr {$top + 4}]] $::env(LAYOUT_PNG)
}

# The viewer only warns when the image cannot be written
file delete $::env(LAYOUT_PNG)
gui::show draw_spares false
if {![file exists $::env(LAYOUT_PNG)]} {
  error "no picture written to $::env(LAYOUT_PNG)"
}
