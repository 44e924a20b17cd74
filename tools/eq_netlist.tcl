read_db $::env(EQ_DATABASE)

# The scan outputs are not in the reference, which is compared in functional mode.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Spare flops that a metal-only stage made into registers take those registers' synthesized names, so that the
# checker pairs them by name as it does every other register.
if {[info exists ::env(EQ_RENAME)] && $::env(EQ_RENAME) ne ""} {
  set names [open $::env(EQ_RENAME)]
  foreach line [split [read $names] "\n"] {
    if {[llength $line] == 2} {
      lassign $line old new
      set inst [$block findInst $old]
      if {$inst eq "NULL"} {
        error "no instance $old to rename"
      }
      $inst rename $new
      puts "renamed $old to $new"
    }
  }
  close $names
}

# Taps and fillers have no function and no Liberty view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQ_NETLIST)
