set check_name ir_pitch
source [file join [file dirname [info script]] read_layout.tcl]

set supply 0.7
set power_list $check_dir/instance_power.txt

# SIGN-OFF CONFIGURATION
# The feed points and the SRAM analysis powers may stand in any file that the configuration includes. Included
# paths count from the project's top folder, as sign-off reads them.
set config [check_env CHECK_POWER_CONFIG]
set channel [open [need_file $config]]
set config_lines [split [read $channel] \n]
close $channel
foreach line $config_lines {
  if {![regexp {^include\s*=} $line]} {
    continue
  }
  if {![regexp {^include\s*=\s*\[(.*)\]\s*(#.*)?$} $line -> names]} {
    check_fail "cannot read the include line of $config: $line"
  }
  foreach {match name} [regexp -all -inline {"([^"]+)"} $names] {
    set channel [open [need_file $name]]
    lappend config_lines {*}[split [read $channel] \n]
    close $channel
  }
}

# The SRAM analysis powers in mW, from the one macro_mw line of the [power] table.
proc macro_powers {lines} {
  set table ""
  set powers {}
  set found 0
  foreach line $lines {
    if {[regexp {^\s*\[+\s*([A-Za-z0-9_.]+)\s*\]+} $line -> table] || $table ne "power"
        || ![regexp {^\s*macro_mw\s*=} $line]} {
      continue
    }
    if {![regexp {^\s*macro_mw\s*=\s*\{([^\}]*)\}\s*(#.*)?$} $line -> body] || [incr found] > 1} {
      check_fail "cannot read \[power\] macro_mw, or it is given twice: $line"
    }
    foreach item [split $body ,] {
      if {![regexp {^\s*"?([A-Za-z0-9_]+)"?\s*=\s*([0-9.eE+-]+)\s*$} $item -> master milliwatts]
          || ![string is double -strict $milliwatts]} {
        check_fail "cannot read the macro_mw entry '$item'"
      }
      dict set powers $master $milliwatts
    }
  }
  if {$found == 0} {
    check_fail "no \[power\] macro_mw in $::config or its includes"
  }
  return $powers
}

# The solver read far more drop with the cell libraries loaded than with the same instance powers on the bare
# layout (0.7 V against 17 mV at 73 mW), so the powers are written by one session and the grid is solved in
# a second one that reads the layout alone.
if {[check_env CHECK_IR_STEP] eq "power"} {
  set corner TT
  array set macro_mw [macro_powers $config_lines]
  read_cells
  read_corners [list $corner]
  read_final_def

  # Every SRAM of the layout draws the configuration's analysis power for its master, on top of its Liberty
  # power, since the SRAM views hold typical pin power only.
  set sram_figures {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] isBlock]} {
      if {![info exists macro_mw($master)]} {
        check_fail "no analysis power for $master in \[power\] macro_mw of $config"
      }
      lappend sram_figures ir_${master}_mw $macro_mw($master)
    }
  }
  check_linked
  read_parasitics
  read_mode [check_env CHECK_SDC]

  # ACTIVITY
  set saif [need_file [check_env CHECK_SAIF]]
  read_saif -scope [check_env CHECK_SAIF_SCOPE] $saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    check_fail "cannot read the annotation report:\n$annotation"
  }
  set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  if {$annotated_pct < 95.0} {
    check_fail [format "only %.1f%% of pins are annotated from %s" $annotated_pct $saif]
  }

  # INSTANCE POWER
  set scene [sta::cmd_scene]
  set block_watts 0.0
  set channel [open $power_list w]
  foreach inst [[ord::get_db_block] getInsts] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || [sta::find_liberty_cell [[$inst getMaster] getName]] eq "NULL"} {
      continue
    }
    set watts [lindex [sta::instance_power $sta_inst $scene] 3]
    set master [[$inst getMaster] getName]
    if {[info exists macro_mw($master)]} {
      set watts [expr {$watts + $macro_mw($master) * 1e-3}]
    }
    puts $channel [list [$inst getName] $watts]
    set block_watts [expr {$block_watts + $watts}]
  }
  close $channel
  write_figures $check_dir/ir_power.txt [list ir_corner $corner ir_annotated_pct [format %.1f $annotated_pct] \
    {*}$sram_figures ir_block_power_mw [format %.3f [expr {$block_watts * 1e3}]]]
  puts "CHECK PASS ir_pitch: instance powers written to $power_list"
  exit 0
}

# GRID
read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [need_file $platform_dir/lef/$macro.lef]
}
read_final_def
set block [ord::get_db_block]
set channel [open [need_file $power_list]]
set block_watts 0.0
set powered 0
while {[gets $channel line] >= 0} {
  lassign $line name watts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check_fail "$name of $power_list is not in the layout"
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set block_watts [expr {$block_watts + $watts}]
  incr powered
}
close $channel
if {$powered == 0} {
  check_fail "no instance powers in $power_list"
}

# WIRE RESISTANCE
# The technology LEF carries no resistance. Sheet values in ohm a square are the platform's RC settings
# times each layer's width, and vias are in ohm a cut. The platform gives M8 and M9 nothing, so they take
# M7's 0.401 ohm a square, as the sign-off drop analysis does.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# FEED POINTS
# The nominal points are the sign-off configuration's own. Double pitch keeps every other fed strap and
# every other point along it, counted from the lowest x and y.
set rail ""
foreach line $config_lines {
  if {[regexp {^sources\.(\w+)\s*=\s*\[\s*$} $line -> rail]} {
    set points($rail) {}
  } elseif {$rail ne "" && [regexp {^\s*\[\s*"} $line]} {
    foreach {match layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line] {
      lappend points($rail) [list $layer $x $y]
    }
  } elseif {[regexp {^\]} $line]} {
    set rail ""
  }
}
set rails {VDD VSS}
foreach rail $rails {
  if {![info exists points($rail)] || [llength $points($rail)] == 0} {
    check_fail "no sources.$rail in $config or its includes"
  }
}

# BOUNDS
# A rail's bound in mV, where one is given, holds its drop at the nominal points. Without one the drop is
# only reported.
foreach rail $rails {
  set name CHECK_IR_${rail}_LIMIT_MV
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    continue
  }
  if {![string is double -strict $::env($name)] || $::env($name) <= 0.0} {
    check_fail "$name is not a positive number: $::env($name)"
  }
  set limit_mv($rail) $::env($name)
}

proc every_other {values} {
  set kept {}
  foreach {value skipped} [lsort -real -unique $values] {
    lappend kept $value
  }
  return $kept
}

set pad_um 1.6
set figures [list ir_powered_instances $powered ir_grid_power_mw [format %.3f [expr {$block_watts * 1e3}]]]
foreach rail $rails {
  set kept_x [every_other [lmap point $points($rail) {lindex $point 1}]]
  set kept_y [every_other [lmap point $points($rail) {lindex $point 2}]]
  set pattern(nominal) $points($rail)
  set pattern(double) {}
  foreach point $points($rail) {
    lassign $point layer x y
    if {$x in $kept_x && $y in $kept_y} {
      lappend pattern(double) $point
    }
  }
  set rail_volts [expr {$rail eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $rail -voltage $rail_volts

  foreach name {nominal double} {
    set vsrc $check_dir/${rail}_$name.vsrc
    set channel [open $vsrc w]
    foreach point $pattern($name) {
      lassign $point layer x y
      puts $channel "$x,$y,$pad_um,$rail_volts"
    }
    close $channel
    puts "$rail $name: [llength $pattern($name)] points, x [lsort -real -unique [lmap point $pattern($name) {lindex $point 1}]],\
      y [lsort -real -unique [lmap point $pattern($name) {lindex $point 2}]]"

    # DROP
    set voltages $check_dir/${rail}_$name.voltage.csv
    file delete $voltages
    analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $voltages
    set channel [open [need_file $voltages]]
    gets $channel header
    set worst -1.0
    set nodes 0
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        check_fail "unexpected line in $voltages: $line"
      }
      lassign $fields instance terminal layer x y volts
      set drop [expr {abs($volts - $rail_volts)}]
      if {$drop > $worst} {
        set worst $drop
        set worst_at "$instance ($x, $y)"
      }
      incr nodes
    }
    close $channel
    if {$nodes == 0} {
      check_fail "no nodes in $voltages"
    }
    lappend figures ${rail}_${name}_points [llength $pattern($name)] \
      ${rail}_${name}_drop_mv [format %.2f [expr {$worst * 1e3}]] \
      ${rail}_${name}_drop_pct [format %.3f [expr {100.0 * $worst / $supply}]] \
      ${rail}_${name}_worst_at [string map {" " ""} $worst_at]
  }
}

# The figures are written before the bounds are judged, so that a failing run still reports both rails.
set over {}
foreach rail $rails {
  if {![info exists limit_mv($rail)]} {
    puts "$rail nominal: [dict get $figures ${rail}_nominal_drop_mv] mV, no bound"
    continue
  }
  lappend figures ${rail}_nominal_limit_mv $limit_mv($rail)
  set drop_mv [dict get $figures ${rail}_nominal_drop_mv]
  puts "$rail nominal: $drop_mv mV against a bound of $limit_mv($rail) mV"
  if {$drop_mv > $limit_mv($rail)} {
    lappend over "$rail $drop_mv mV over $limit_mv($rail) mV at [dict get $figures ${rail}_nominal_worst_at]"
  }
}
write_figures $check_dir/ir_pitch.txt $figures
if {[llength $over]} {
  check_fail "static drop at the nominal points: [join $over {; }]"
}
puts "CHECK PASS ir_pitch: static drop of both rails at the nominal and at twice the feed pitch"
