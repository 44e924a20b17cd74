set check_name slvt_share
source [file join [file dirname [info script]] read_layout.tcl]

read_cells
read_final_def

# COUNT
# Fillers, taps and decaps carry no function and are left out, as are the SRAM macros.
set limit_pct 35.0
array set count {L 0 SL 0 R 0 SRAM 0}
set cells 0
set physical 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> vt]} {
    check_fail "cannot tell the threshold voltage of $name ([$inst getName])"
  }
  incr count($vt)
  incr cells
}
if {$cells == 0} {
  check_fail "the DEF holds no standard cells"
}

# RESULT
set share [expr {100.0 * $count(SL) / $cells}]
write_figures $check_dir/slvt_share.txt [list \
  cells $cells \
  lvt_cells $count(L) \
  slvt_cells $count(SL) \
  rvt_cells $count(R) \
  sram_vt_cells $count(SRAM) \
  physical_cells $physical \
  macros $macros \
  slvt_share_pct [format %.2f $share]]

if {$count(SRAM)} {
  check_fail "$count(SRAM) cells are of the SRAM threshold voltage, which the layout does not use"
}
if {$share > $limit_pct} {
  check_fail [format "SLVT is %.2f%% of %d cells, over the specification's %.0f%%" $share $cells $limit_pct]
}
puts [format "CHECK PASS slvt_share: SLVT is %.2f%% of %d cells (limit %.0f%%)" $share $cells $limit_pct]
