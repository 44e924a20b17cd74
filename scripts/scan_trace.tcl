set check_name scan_trace
source [file join [file dirname [info script]] read_layout.tcl]

read_cells
read_final_def
set block [ord::get_db_block]

# The AND with scan_en at each chain's end passes the chain in shift, like a buffer.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match "scan_out_gate_*" [$inst getName]] && [string match "AND2*" $master]} {
    return buffer
  }
  switch -glob -- $master {
    SDF* { return flop }
    BUF* - HB* { return buffer }
    INV* - CKINV* { return inverter }
    default { return other }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    check_fail "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# NEXT LINK
# From the net that a flop's QN (or scan_in) drives, buffers and inverters are followed to the next scan
# input or to the scan output port. Exactly one of them must be found. The result is the next flop (or the
# port) and the number of inverters passed.
proc next_link {net scan_out} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found [list port $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flop" && $pin eq "SI"} {
        lappend found [list $inst $inversions]
      } elseif {$kind eq "buffer"} {
        lappend queue [list [output_net $inst Y] $inversions]
      } elseif {$kind eq "inverter"} {
        lappend queue [list [output_net $inst Y] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# TRACE
set chains {}
set instance_count [llength [$block getInsts]]
set chain_count [check_env SCAN_CHAIN_COUNT 8]
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    check_fail "scan_in\[$index\] is missing or unconnected"
  }
  set net [$scan_in getNet]
  set flops {}
  set inversions 0
  while 1 {
    set found [next_link $net "scan_out\[$index\]"]
    if {[llength $found] != 1} {
      set names [lmap entry $found { expr {[lindex $entry 0] eq "port" ? "port" : [[lindex $entry 0] getName]} }]
      check_fail "chain $index after [llength $flops] flops reaches [llength $found] scan inputs: [join [lrange $names 0 4] {, }]"
    }
    lassign [lindex $found 0] next link_inversions
    incr inversions $link_inversions
    if {$next eq "port"} {
      break
    }
    if {[llength $flops] > $instance_count} {
      check_fail "chain $index loops"
    }
    lappend flops [$next getName]
    incr inversions
    set net [output_net $next QN]
  }
  if {[llength $flops] == 0} {
    check_fail "chain $index holds no flop"
  }
  lappend chains [list $index [llength $flops] [expr {$inversions % 2}] $flops]
  puts "chain $index: [llength $flops] flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}

# FLOW'S LIST
# The flow writes the chains when it stitches them. Each must hold the same flops in the same order.
set listed [dict create]
set list_file [need_file [check_env SCAN_CHAINS]]
set channel [open $list_file r]
set current ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+\S+\s+(\d+)\s*$} $line -> current length]} {
    dict set listed $current length $length
    dict set listed $current flops {}
    continue
  }
  if {$current eq ""} {
    close $channel
    check_fail "cannot read \"$line\" in $list_file"
  }
  dict with listed $current {
    lappend flops [string trim $line]
  }
}
close $channel

set total 0
foreach chain $chains {
  lassign $chain index length invert flops
  if {![dict exists $listed $index]} {
    check_fail "$list_file has no chain $index"
  }
  if {[dict get $listed $index length] != [llength [dict get $listed $index flops]]} {
    check_fail "$list_file gives chain $index a length that differs from its flop list"
  }
  if {[dict get $listed $index flops] ne $flops} {
    check_fail "chain $index in the layout ($length flops) holds other flops, or another order, than $list_file lists ([dict get $listed $index length])"
  }
  incr total $length
}

# Every scan flop must sit on a chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "flop"} {
    incr scan_flops
  }
}
if {$scan_flops != $total} {
  check_fail "the chains hold $total flops, the layout $scan_flops scan flops"
}

set channel [open $check_dir/chains.txt w]
foreach chain $chains {
  puts $channel [lrange $chain 0 2]
}
close $channel
puts "CHECK PASS scan_trace: [llength $chains] chains, $total flops, as listed in $list_file"
