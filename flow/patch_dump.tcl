# NETLIST DUMP
# Writes the block's connectivity as lines of tab-separated fields, one per pin:
#   port NAME DIRECTION NET
#   pin INSTANCE MASTER PIN DIRECTION NET X Y
proc dump_netlist {file_name} {
  set block [ord::get_db_block]
  set out [open $file_name w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] "\t"]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      puts $out [join [list pin [$inst getName] [$master getName] [[$iterm getMTerm] getName] [$iterm getIoType] \
                         [expr {$net eq "NULL" ? "-" : [$net getName]}] $x $y] "\t"]
    }
  }
  close $out
}

if {[info exists ::env(DUMP_NETLIST)]} {
  source [file join [file dirname [file normalize [info script]]] setup.tcl]
  read_verilog $::env(DUMP_NETLIST)
  link_design $design_top
  dump_netlist $::env(DUMP_OUTPUT)
}
