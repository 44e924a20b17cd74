set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/floorplan.cfg
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_256x32.lef \
  $lef_dir/fakeram7_128x64.lef]
set reset_sync_patterns {u_core_reset.* u_apb_reset.* u_core_reset_pclk.* u_port_reset.*}
set sync_first_stage_pattern {*.meta*}
set scan_enable_fanout 32
set failures 0

proc result {ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} {
    incr ::failures
  }
}

proc load_def {path} {
  set db [odb::dbDatabase_create]
  foreach lef $::lef_files {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL" || $chip eq ""} {
    error "cannot read $path"
  }
  return [$chip getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc area {block master} {
  return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

# OUTLINE AT THE FLOORPLAN
# Scan swaps each flop for a larger twin during the floorplan stage, and taps are added. The synthesized area is
# recovered by counting each SDFH as the DFFHQN that it replaced and leaving the taps out.
set block [load_def $::env(FLOORPLAN_DEF)]
set db [[$block getChip] getDb]
set die [$block getDieArea]
set die_w [um $block [$die dx]]
set die_h [um $block [$die dy]]
result [expr {abs($die_h / $die_w - $aspect_ratio) < 1e-3}] \
  [format "die %.3f x %.3f um, height over width %.4f" $die_w $die_h [expr {$die_h / $die_w}]]
if {$die_width != 0} {
  result [expr {abs($die_w - $die_width) < 1e-3}] \
    [format "die width %.3f um against the pinned %.3f um" $die_w $die_width]
}
set core_w [expr {$die_w - 2.0 * $core_margin}]
set core_h [expr {$die_h - 2.0 * $core_margin}]
set synthesized 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $block $master]}]
  } elseif {[regexp {^SDFH(x[0-9])_(ASAP7_75t_.+)$} $name -> drive library]} {
    set synthesized [expr {$synthesized + [area $block [$db findMaster DFFHQN${drive}_$library]]}]
  } elseif {![string match "TAPCELL*" $name]} {
    set synthesized [expr {$synthesized + [area $block $master]}]
  }
}
set utilization [expr {($synthesized + $macro_area) / ($core_w * $core_h)}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "starting utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.2f x %.2f um), target %.0f%%, %s" \
  [expr {100 * $utilization}] $synthesized $macro_area $core_w $core_h [expr {100 * $target_utilization}] \
  "within [expr {round(100 * $utilization_tolerance)}] points"]

# MACROS
set block [load_def $::env(PLACED_DEF)]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core_top [expr {[$die yMax] - round($core_margin * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 8}] "[llength $macros] macros"
foreach {role pattern} $macro_roles {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  result [expr {[llength $found] == 1}] "role $role matches [llength $found] macro"
  set role_inst($role) [lindex $found 0]
}
foreach inst $macros {
  set orient [$inst getOrient]
  result [expr {$orient in {R0 MY}}] "[$inst getName] stands $orient"
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result 0 "[$inst getName] has no halo"
    continue
  }
  set least [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  result [expr {$least >= round($macro_halo * $dbu)}] [format "[$inst getName] halo %.3f um" [um $block $least]]
}

# A pair faces its channel when the west macro is mirrored (pins east) and the east one upright (pins west).
foreach {west east} {rowsum0 rowsum1 prefix0 prefix1} {
  set a $role_inst($west)
  set b $role_inst($east)
  set facing [expr {[$a getOrient] eq "MY" && [$b getOrient] eq "R0" && [[$a getBBox] xMax] < [[$b getBBox] xMin]}]
  result $facing "$west and $east face their channel"
  foreach inst [list $a $b] {
    set gap [expr {$core_top - [[$inst getBBox] yMax]}]
    result [expr {$gap >= 0 && $gap <= round(0.27 * $dbu)}] \
      [format "%s in the top band, %.3f um under the core top" [$inst getName] [um $block $gap]]
  }
}
result [expr {[[$role_inst(rowsum1) getBBox] xMax] <= [[$role_inst(prefix0) getBBox] xMin]}] \
  "row-sum pair west of the prefix pair"

# KEEP-OUTS
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    continue
  }
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  set keepouts([$inst getName]) $keepout
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach {name keepout} [array get keepouts] {
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] \
        && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      lappend intruders "[$inst getName] in $name"
    }
  }
}
result [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a macro keep-out [lrange $intruders 0 4]"
# Each 256x128 channel is covered by a soft placement blockage.
foreach {west east} {rowsum0 rowsum1 prefix0 prefix1} {
  set left [[$role_inst($west) getBBox] xMax]
  set right [[$role_inst($east) getBBox] xMin]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right} {
      set covered 1
    }
  }
  result $covered "channel between $west and $east under a soft placement blockage"
}

# PIN SIDES
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[string match "s_axis_row_*" $name] || [string match "s_axis_pq_*" $name]} {
    set side west
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match "m_axis_q_*" $name]} {
    set side east
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set side south
    set ok [expr {[$box yMin] == [$die yMin]}]
  }
  incr pins
  if {!$ok} {
    lappend misplaced "$name off the $side side"
  }
}
result [expr {[llength $misplaced] == 0}] \
  "$pins signal pins, [llength $misplaced] on a wrong side [lrange $misplaced 0 4]"

# SCAN CHAINS
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return "none"
    }
    set inst [$source getInst]
    set input [expr {[string match "ICG*" [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return "[[$inst getMaster] getName]"
    }
    set net [$iterm getNet]
  }
  return "none"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

set listed {}
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {[regexp {^chain ([0-9]+) } $line -> index]} {
    set current $index
    dict set listed $current {}
  } else {
    dict lappend listed $current $line
  }
}
close $file
result [expr {[dict size $listed] == 8}] "[dict size $listed] chains in the chain list"

# A link may pass through buffers and inverters that repair put in. follow_link returns the SI pins and scan
# outputs that a net reaches through them, each with its count of inverters.
proc follow_link {net} {
  set reached {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inversions]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend reached [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend reached [list flop $inst $inversions]
      } elseif {[string match "BUF*" $master] || [string match "INV*" $master]
                || ([string match "scan_out_gate_*" [$inst getName]] && [string match "AND2*" $master])} {
        # The AND with scan_en at a chain's end passes the chain in shift.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output [expr {$inversions + [string match "INV*" $master]}]
        }
      }
    }
  }
  return $reached
}

set scanned 0
set seen {}
for {set index 0} {$index < 8} {incr index} {
  set expected_clock [expr {$index < 7 ? "clk" : "pclk"}]
  set net [port_net $block "scan_in\[$index\]"]
  set chain {}
  set clocks {}
  set inversions 0
  set broken ""
  while {$broken eq ""} {
    set reached [follow_link $net]
    if {[llength $reached] != 1} {
      set broken "forks or stops after [llength $chain] flops ([llength $reached] ends)"
      break
    }
    lassign [lindex $reached 0] kind target link_inversions
    incr inversions $link_inversions
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        set broken "ends at $target"
      }
      break
    }
    if {[dict exists $seen [$target getName]]} {
      set broken "loops at [$target getName]"
      break
    }
    dict set seen [$target getName] 1
    lappend chain [$target getName]
    incr inversions
    dict set clocks [clock_of [[$target findITerm CLK] getNet]] 1
    set net [[$target findITerm QN] getNet]
  }
  incr scanned [llength $chain]
  result [expr {$broken eq ""}] \
    "chain $index from scan_in\[$index\] to scan_out\[$index\]: [llength $chain] flops, $inversions inversions $broken"
  result [expr {[dict keys $clocks] eq $expected_clock}] "chain $index is clocked by [dict keys $clocks]"
  result [expr {$chain eq [dict get $listed $index]}] "chain $index matches the chain list"
  result [expr {[llength $chain] > 0 && ![string match $sync_first_stage_pattern [lindex $chain end]]}] \
    "chain $index ends on [lindex $chain end]"
}

set flops 0
set unscanned {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "SDFH*" $name]} {
    incr flops
  } elseif {[string match "DFF*" $name]} {
    set allowed 0
    foreach pattern $reset_sync_patterns {
      set allowed [expr {$allowed || [string match $pattern [$inst getName]]}]
    }
    if {!$allowed} {
      lappend unscanned [$inst getName]
    }
  }
}
result [expr {$scanned == $flops}] "$scanned of $flops scan flops in the chains"
result [expr {[llength $unscanned] == 0}] \
  "[llength $unscanned] unscanned flops outside the reset synchronizers [lrange $unscanned 0 4]"

# The scan enable reaches every SE pin through buffers, none of them driving more than the fanout limit.
set pending [list [port_net $block scan_en]]
set enable_pins 0
set widest 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE"} {
      incr enable_pins
    } elseif {[string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
# A spare clock gate clocks nothing and has its test enable tied with its other inputs, until a fix takes it.
set gates 0
set spare_gates 0
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set clocked [$inst findITerm GCLK]
    set net [$clocked getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      incr spare_gates
    } else {
      incr gates
    }
  }
}
result [expr {$enable_pins == $flops + $gates}] \
  "scan_en reaches $enable_pins of [expr {$flops + $gates}] SE pins, $spare_gates spare clock gates left out"
result [expr {$widest <= $scan_enable_fanout}] "scan_en tree fanout at most $widest"

# ROUTING LAYERS
proc layer_number {name} {
  return [string range $name 1 end]
}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  result [expr {[layer_number $low] >= 1 && [layer_number $high] <= 7}] "$kind routing layers $range"
}
set upper {}
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [expr {[$wire isVia] ? "" : [[$wire getTechLayer] getName]}]
      if {!$power && $layer in {M8 M9}} {
        lappend upper [$net getName]
      }
    }
  }
}
result [expr {[llength $upper] == 0}] "[llength [lsort -unique $upper]] signal nets with special wires on M8 or M9"
foreach supply {VDD VSS} {
  set layers {}
  set net [$block findNet $supply]
  foreach bterm [expr {$net eq "NULL" ? {} : [$net getBTerms]}] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  result [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"}] "$supply pins on [lsort -unique $layers]"
}

puts [expr {$failures == 0 ? "floorplan check passed" : "floorplan check: $failures failures"}]
exit [expr {$failures == 0 ? 0 : 1}]
