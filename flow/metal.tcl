source [file join [file dirname [file normalize [info script]]] setup.tcl]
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

# NET EDITS
# A metal-only change reconnects pins of cells that stand in the layout, spares among them, and adds or moves no
# cell. Each line of the edit list moves one input pin onto the net of an output pin. A driver whose output is
# open gets a net of its own. A net that keeps only its driver stays, since sign-off's frozen check counts a cell
# with no net at all as absent.
proc find_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "edit names cell $inst_name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit names pin $pin, which $inst_name lacks"
  }
  return $iterm
}

set touched {}
set edits 0
set source [open $::env(METAL_EDITS)]
foreach line [split [read $source] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 5 || [lindex $line 0] ne "reconnect"} {
    error "edit list: cannot read '$line'"
  }
  lassign $line -> inst_name pin driver_name driver_pin
  set load [find_pin $inst_name $pin]
  set driver [find_pin $driver_name $driver_pin]
  if {![$load isInputSignal] || ![$driver isOutputSignal]} {
    error "edit '$line' does not move an input onto an output's net"
  }
  set old [$load getNet]
  set new [$driver getNet]
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block "${driver_name}_$driver_pin"]
    $driver connect $new
  }
  $load disconnect
  $load connect $new
  dict set touched [$new getName] $new
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
  }
  incr edits
  puts "metal: $inst_name/$pin onto the net of $driver_name/$driver_pin"
}
close $source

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
puts "router violations: $router_violations, antenna violations: [check_antennas]"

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

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/9_metal.spef
read_spef $layout_dir/9_metal.spef
report_scene_slacks extracted
report_worst_slack -max
report_worst_slack -min
