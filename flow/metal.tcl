source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/patch_dump.tcl
source $flow_dir/shift_scenes.tcl

set base_dir $::env(METAL_BASE_DIR)
read_design $base_dir/6_eco.odb
read_constraints

# MODES
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_shift_scenes
set block [ord::get_db_block]

proc net_signature {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
  }]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# HOLD ENDS BEFORE
# Ends under the hold margin kept at the block's ends, at FF in both modes, on the stage's own extraction.
set hold_margin 5
proc hold_ends {} {
  global hold_margin
  sram_hold_offset set
  set ends {}
  foreach scene {fast shift_fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $scene -slack_max [expr {$hold_margin - 0.01}] \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [[$path_end path] pin]
      if {![get_property $pin is_port]} {
        lappend ends [list $scene [get_full_name $pin] [format %.2f [get_property $path_end slack]]]
      }
    }
  }
  sram_hold_offset unset
  return $ends
}

read_spef $base_dir/8_spare.spef
foreach end [hold_ends] {
  puts "hold before: [join $end { }]"
}

# NET EDITS
# A metal-only change reconnects pins of cells that stand in the layout, spares among them, and adds or moves no
# cell. Each reconnect moves one input pin onto the net of an output pin. A driver whose output is open gets a net
# of its own. A net that keeps only its driver stays, since sign-off's frozen check counts a cell with no net at
# all as absent. Names are written as the netlist gives them, and the database escapes their brackets.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "edit names cell $name, which the layout lacks"
  }
  return $inst
}

proc find_pin {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit names pin $pin, which $inst_name lacks"
  }
  return $iterm
}

set touched {}
set edits 0
set edited_pins {}
set registers {}
set source [open $::env(METAL_EDITS)]
foreach line [split [read $source] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- "[lindex $fields 0] [llength $fields]" {
    "register 3" {
      lassign $fields -> rtl_register spare
      find_inst $spare
      lappend registers $rtl_register $spare
      continue
    }
    "reconnect 5" {
      lassign $fields -> inst_name pin driver_name driver_pin
    }
    default {
      error "edit list: cannot read '$line'"
    }
  }
  set load [find_pin $inst_name $pin]
  set driver [find_pin $driver_name $driver_pin]
  if {![$load isInputSignal] || ![$driver isOutputSignal]} {
    error "edit '$line' does not move an input onto an output's net"
  }
  set old [$load getNet]
  set new [$driver getNet]
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block "[[$driver getInst] getName]_$driver_pin"]
    $driver connect $new
  }
  $load disconnect
  $load connect $new
  dict set touched [$new getName] $new
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
  }
  lappend edited_pins [[$load getInst] getName] $pin [[$driver getInst] getName] $driver_pin
  incr edits
}
close $source
puts "metal: $edits edits on [dict size $touched] nets, [expr {[llength $registers] / 2}] registers from spare flops"

# FUNCTION
# The edited netlist is compared with the resynthesized one on random values before anything is routed.
dump_netlist $layout_dir/edited.tsv
set map [open $layout_dir/registers.txt w]
foreach {rtl_register spare} $registers {
  puts $map "$rtl_register $spare"
}
close $map
puts [exec python3 $flow_dir/metal_check.py --new $layout_dir/new.tsv --layout $layout_dir/edited.tsv \
  --map $layout_dir/registers.txt \
  --liberty $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
  --settings $flow_dir/patch_settings.json]

# ROUTE
# Only the nets that the edits touched lose their wires. Cells and fill stay where they are.
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets changed by the metal edits: [dict size $touched] ($edits edits)"
file delete $layout_dir/9_congestion.rpt
global_route -end_incremental -congestion_report_file $layout_dir/9_congestion.rpt
if {[file exists $layout_dir/9_congestion.rpt]} {
  set congestion [open $layout_dir/9_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $congestion]]
  close $congestion
  if {$overflow} {
    error "global route left $overflow overflowing edges in the metal edits; see $layout_dir/9_congestion.rpt"
  }
}
detailed_route -output_drc $layout_dir/9_metal_drc.rpt
set drc_report [open $layout_dir/9_metal_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
set antenna_violations [check_antennas]
puts "router violations: $router_violations, antenna violations: $antenna_violations"
if {$router_violations || $antenna_violations} {
  error "the metal edits left $router_violations routing and $antenna_violations antenna violations"
}

# Every cell must stand as it stood, with the same master.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "the metal edits changed $changed cells"
}

write_db $layout_dir/9_metal.odb
write_def $layout_dir/9_metal.def

# NEW NETS
# Routed length of each touched net.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [expr {[$wire getLength] / double([$::block getDbUnitsPerMicron])}]
}

set lengths {}
dict for {name net} $touched {
  lappend lengths [list $name [wire_length $net] [llength [$net getITerms]]]
}
set lengths [lsort -real -decreasing -index 1 $lengths]
foreach entry [lrange $lengths 0 9] {
  puts [format "net length: %-40s %7.1f um, %d pins" {*}$entry]
}

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/9_metal.spef
read_spef $layout_dir/9_metal.spef
report_scene_slacks extracted
report_worst_slack -max
report_worst_slack -min

# Slack of every end that the edits reconnected, in each scene: setup at SS and hold at FF, in both modes.
set new_ends {}
foreach {load pin driver driver_pin} $edited_pins {
  set inst [find_inst $load]
  if {[[$inst getMaster] isSequential]} {
    dict set new_ends "[$inst getName]/$pin" 1
  }
}
foreach inst_name {u_regfile.rsp_read_data\[6\]$_DFFE_PP_} {
  dict set new_ends $inst_name/D 1
}
sram_hold_offset set
foreach end [dict keys $new_ends] {
  set figures {}
  foreach {scene side} {slow max fast min shift_slow max shift_fast min} {
    set path_ends [find_timing_paths -to [get_pins $end] -path_delay $side -corner $scene -group_path_count 1]
    if {[llength $path_ends]} {
      set path_end [lindex $path_ends 0]
      lappend figures "$scene [format %+.1f [get_property $path_end slack]] from [get_full_name [get_property $path_end startpoint]]"
    } else {
      lappend figures "$scene untimed"
    }
  }
  puts "new path to $end: [join $figures {; }]"
  set path_ends [find_timing_paths -from [get_clocks clk] -to [get_pins $end] -path_delay max -corner slow \
                   -group_path_count 1]
  foreach path_end $path_ends {
    puts "new path to $end from clk registers: slow [format %+.1f [get_property $path_end slack]] from\
      [get_full_name [get_property $path_end startpoint]]"
  }
}

# The crossing bound from the APB hold registers, which the fix reads through the accepted writes.
set request_hold [get_cells {u_apb.req_address* u_apb.req_write_data* u_apb.req_strobe* u_apb.req_write$*}]
foreach {rtl_register spare} $registers {
  set path_ends [find_timing_paths -from $request_hold -to [get_pins $spare/D] -path_delay max -corner slow \
                   -group_path_count 1]
  foreach path_end $path_ends {
    puts "crossing bound to $spare/D: [format %+.1f [get_property $path_end slack]] ps from\
      [get_full_name [get_property $path_end startpoint]]"
  }
}
sram_hold_offset unset

set hold_after [hold_ends]
foreach end $hold_after {
  puts "hold after: [join $end { }]"
}
puts "hold: [llength $hold_after] ends under the margin of $hold_margin ps after the stage"

# SUMMARY
# Spares used by cluster and kind, for the records and the coverage check.
# A spare is used where the edits connect one of its data inputs or read its output. A tie cell stays free for
# more loads, and a flop whose scan input alone moved stays free.
set used {}
foreach {load pin driver driver_pin} $edited_pins {
  foreach name [list $load $driver] function [list [expr {$pin ne "SI"}] 1] {
    if {$function && [regexp {^spare_c\d+_(?!tie)} $name]} {
      dict set used $name 1
    }
  }
}
set summary [open $layout_dir/metal.json w]
puts $summary "{"
puts $summary "  \"edits\": $edits,"
puts $summary "  \"nets_rerouted\": [dict size $touched],"
puts $summary "  \"registers\": \{[join [lmap {rtl spare} $registers { format {"%s": "%s"} $rtl $spare }] {, }]\},"
puts $summary "  \"spares_used\": \[[join [lmap name [lsort [dict keys $used]] { format {"%s"} $name }] {, }]\],"
set longest [lindex $lengths 0]
puts $summary "  \"longest_touched_net\": \{\"name\": \"[lindex $longest 0]\", \"um\": [format %.1f [lindex $longest 1]]\},"
set longest [lsearch -inline -regexp $lengths {^spare_}]
puts $summary "  \"longest_spare_net\": \{\"name\": \"[lindex $longest 0]\", \"um\": [format %.1f [lindex $longest 1]]\},"
puts $summary "  \"hold_ends_after\": [llength $hold_after],"
puts $summary "  \"clock_tree_changes\": \[\],"
puts $summary "  \"frozen_except\": \[\]"
puts $summary "}"
close $summary
puts "metal: [dict size $used] spare cells used, summary in $layout_dir/metal.json"
