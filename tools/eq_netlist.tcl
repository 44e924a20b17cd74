read_db $::env(EQ_DATABASE)

# The scan outputs are not in the reference, which is compared in functional mode.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Taps and fillers have no function and no Liberty view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQ_NETLIST)
