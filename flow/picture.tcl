set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Cells and macros, with the signal layers named in LAYOUT_LAYERS drawn over them
set shown [expr {[info exists ::env(LAYOUT_LAYERS)] ? $::env(LAYOUT_LAYERS) : {}}]
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.1}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $shown} {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
lappend options -display_option {Misc/Instances/Names false}
save_image -resolution $resolution {*}$options $::env(LAYOUT_PNG)
