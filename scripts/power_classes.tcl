# PROJECT POWER CHECK
source [file join [file dirname [info script]] power.tcl]
set check_name power_classes
set scene [sta::cmd_scene]

proc plain_name {name} {
  string map {\\ {}} $name
}

# CELL KINDS
set kinds [dict create]
set clock_pin_names [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[dict exists $kinds $cell]} {
    continue
  }
  set library_cell [$inst liberty_cell]
  set clock_pins {}
  if {$library_cell eq "NULL"} {
    set kind physical
  } elseif {[get_property $library_cell is_memory]} {
    set kind macro
  } else {
    set gate_pins {}
    foreach port [get_lib_pins -of_objects $library_cell] {
      if {[get_property $port is_register_clock]} {
        lappend clock_pins [get_property $port name]
      } elseif {[get_property $port is_clock]} {
        lappend gate_pins [get_property $port name]
      }
    }
    if {[llength $clock_pins]} {
      set kind register
    } elseif {[llength $gate_pins]} {
      set kind clock_gate
      set clock_pins $gate_pins
    } elseif {[$library_cell is_buffer]} {
      set kind buffer
    } elseif {[$library_cell is_inverter]} {
      set kind inverter
    } else {
      set kind logic
    }
  }
  dict set kinds $cell $kind
  dict set clock_pin_names $cell $clock_pins
}

# INSTANCE POWER
set table [open $check_dir/instances_$label.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers {}
set register_internal 0.0
set instance_count 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [plain_name [get_full_name $inst]] $cell {*}$power] \t]
  incr instance_count
  if {[dict get $kinds $cell] eq "register"} {
    lappend registers $inst
    set register_internal [expr {$register_internal + [lindex $power 0]}]
  }
}
close $table
if {[llength $registers] == 0} {
  check_fail "the layout has no registers"
}

# CONNECTIONS
# Nets and pins come from the database, where the pin directions of the LEF views are at hand.
if {[check_env CHECK_CONNECTIONS 0]} {
  set channel [open $check_dir/cells.tsv w]
  puts $channel "cell\tkind\tclock_pins"
  dict for {cell kind} $kinds {
    puts $channel [join [list $cell $kind [join [dict get $clock_pin_names $cell] ,]] \t]
  }
  close $channel

  set block [ord::get_db_block]
  set channel [open $check_dir/pins.tsv w]
  puts $channel "instance\tpin\tdirection\tnet"
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $channel [join [list - [plain_name [$bterm getName]] [$bterm getIoType] [plain_name [$net getName]]] \t]
    }
  }
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      puts $channel [join [list $name [[$iterm getMTerm] getName] [$iterm getIoType] [plain_name [$net getName]]] \t]
    }
  }
  close $channel

  set clock_nets [sta::find_all_clk_nets]
  if {[llength $clock_nets] == 0} {
    check_fail "the timer finds no clock network"
  }
  set channel [open $check_dir/clock_nets.txt w]
  foreach net $clock_nets {
    puts $channel [plain_name [$net getName]]
  }
  close $channel
}

# CLOCK PINS OF REGISTERS
# Every register pin but the clock keeps its duty and loses its toggles, so the internal power left is
# what the clock edges cost with the data held. The duty stays because the cells weight their internal
# power by the state of the data pins. No power is asked for until every pin is set, since each query
# after a change propagates the activities of the whole design again.
set held {}
foreach inst $registers {
  set clock_pins [dict get $clock_pin_names [get_property $inst ref_name]]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in $clock_pins || [$pin net] eq "NULL"} {
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -activity 0 -duty $duty
}
set channel [open $check_dir/clock_pins_$label.tsv w]
puts $channel "instance\tcell\tclock_internal_w"
set clock_internal 0.0
foreach inst $registers {
  set internal [lindex [sta::instance_power $inst $scene] 0]
  set clock_internal [expr {$clock_internal + $internal}]
  puts $channel [join [list [plain_name [get_full_name $inst]] [get_property $inst ref_name] $internal] \t]
}
close $channel
if {$clock_internal <= 0.0 || $clock_internal > 1.001 * $register_internal} {
  check_fail [format "the clock pins take %.4g W of the registers' %.4g W internal power" $clock_internal \
    $register_internal]
}

write_figures $check_dir/power_classes_$label.txt [list \
  ${label}_instances $instance_count \
  ${label}_registers [llength $registers] \
  ${label}_register_internal_mw [milliwatts $register_internal] \
  ${label}_register_clock_pin_mw [milliwatts $clock_internal]]
puts [format "CHECK PASS power_classes: %s, %d instances, register clock pins %.4f mW of %.4f mW internal" \
  $label $instance_count [expr {$clock_internal * 1e3}] [expr {$register_internal * 1e3}]]
