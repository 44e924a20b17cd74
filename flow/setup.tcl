set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "$project_dir/build/layout"}]
set design_top hornsea_dqc
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_128x64}
file mkdir $layout_dir
source $flow_dir/floorplan.cfg

# THREADS
if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
}

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# A power-recovered build also reads the RVT twins, which its power recovery step takes where paths have slack.
set power_recovery [expr {[info exists ::env(POWER_RECOVERY)] && $::env(POWER_RECOVERY) ne ""}]
if {$power_recovery} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# CORNERS
# Setup is judged at SS and hold at FF. The SRAM views come in one corner only, so each corner reads the same one.
# A timing view is written with one corner loaded (PNR_CORNERS), since with both the fast view gets the slow
# clock-to-output.
set corners [expr {[info exists ::env(PNR_CORNERS)] ? $::env(PNR_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach {corner suffix} {slow SS fast FF} {
  if {$corner ni $corners} {
    continue
  }
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach vt {LVT SLVT} {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*] {
        read_liberty -corner $corner $file
      }
    }
    # The kit's RVT view of the SIMPLE cells at FF has a second name, a link to the same file.
    if {$power_recovery} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_RVT_${suffix}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
source $platform_dir/liberty_suppressions.tcl

# Weak drives, latches, falling-edge flops and the Q-output flop stay out of every repair.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* SDFL* DHL* DLL* *DC_ASAP7*
}
# The RVT cells are left to the power recovery step of the ECO stage, which judges them on extracted wires.
if {$power_recovery} {
  set_dont_use *_ASAP7_75t_R
}

# Every stage but the first starts from the previous stage's database.
proc read_design {netlist_or_db} {
  global design_top
  if {[file extension $netlist_or_db] eq ".odb"} {
    read_db $netlist_or_db
  } else {
    read_verilog $netlist_or_db
    link_design $design_top
  }
}

proc read_constraints {} {
  global project_dir platform_dir
  set ::clock_tree_built 0
  set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$project_dir/constraints/hornsea_dqc_func.sdc"}]
  read_sdc $sdc
  source $platform_dir/setRC.tcl

  # Settings of the installed place-and-route tool, which live in tools/
  if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    uplevel #0 [list source $::env(PNR_HOOK)]
  }
}

# The worst slack of each scene, in the form that the run records compare with sign-off's. Hold at the SRAM inputs
# counts with its offset, unless the parasitics are sign-off's own.
proc report_scene_slacks {label {offset 1}} {
  if {$offset} {
    sram_hold_offset set
  }
  set figures {}
  foreach {scene side name} {slow max "setup func SS" shift_slow max "setup shift SS"
                             fast min "hold func FF" shift_fast min "hold shift FF"} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side -corner $scene -group_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "no $side paths in scene $scene"
    }
    lappend figures "$name [format %+.1f $worst]"
  }
  if {$offset} {
    sram_hold_offset unset
  }
  puts "scene slacks $label (ps): [join $figures {, }]"
}

# SRAM INPUT HOLD
# The router's extraction reads hold at the SRAM inputs 1.5 to 3.6 ps better than sign-off's, while register ends
# agree within 0.5 ps (runs 06 and 07). Hold repair and the stages' figures therefore count 3 ps less at the SRAM
# inputs, by a larger hold uncertainty on the SRAM clock pins in each mode.
set sram_hold_offset 3

proc sram_hold_offset {action} {
  global sram_hold_offset
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
    set file [open $sdc]
    set found [regexp -line {^set_clock_uncertainty -hold (\S+) \[all_clocks\]} [read $file] -> uncertainty]
    close $file
    if {!$found} {
      error "no hold uncertainty for all clocks in $sdc"
    }
    set_mode $mode
    if {$action eq "set"} {
      set_clock_uncertainty -hold [expr {$uncertainty + $sram_hold_offset}] $pins
    } else {
      unset_clock_uncertainty -hold $pins
    }
  }
  set_mode func
}
