# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PDN_REINFORCED = 1 gives the 1.2 GHz grade's grid: release 1.3's grid with straps added and none removed.
set reinforced [expr {[info exists ::env(PDN_REINFORCED)] && $::env(PDN_REINFORCED) eq "1"}]

# CORE GRID
# Rails on M1 and M2 under every row, stitched by M5 and M6 stripes, then M7 up to the M8 and M9 mesh. The M9
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0 -extend_to_boundary

# On release 1.3's grid the worst node of both rails is the upper alpha SRAM, about 5 mV above the worst cell.
# Below the M9 pins, the largest parts of the drop to it lie in the M7 runs from the M8 straps down to M6 and in
# the M6 runs from M7 to the macro's M5 stripes. A 0.8 um strap of each rail fills the 6.4 um gap between the M8
# pairs, which halves the M7 runs everywhere at no cost in routing. The added straps keep 1.6 um from their
# neighbours, since pdngen drops, without a message, a strap that comes closer to a 1.6 um one.
if {$reinforced} {
  add_pdn_stripe -grid core -layer M8 -width 0.8 -pitch 10.8 -offset 7.6 -nets VSS
  add_pdn_stripe -grid core -layer M8 -width 0.8 -pitch 10.8 -offset 10.0 -nets VDD

  # Alpha column
  # One more M7 pair runs up the column of the alpha pair, midway between its two core pairs and so over the
  # macros' middle, where the drop analysis draws their current from the M4 pins. It shortens the M6 runs into
  # the macros. The column carries almost no M7 routing.
  set alpha_master fakeram7_128x64
  set alpha_macros [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $alpha_master ? $inst : [continue]}
  }]
  if {[llength $alpha_macros] == 0} {
    error "no $alpha_master in the design"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set alpha_box [[lindex $alpha_macros 0] getBBox]
  set alpha_middle [expr {([$alpha_box xMin] + [$alpha_box xMax]) / 2.0 / $dbu}]
  set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
  set alpha_offset [expr {7.4 + 10.8 * round(($alpha_middle - $core_left - 7.4) / 10.8)}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $alpha_offset \
    -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays break the kit's via spacing on V6 and V8, so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAMs bring their supply on horizontal M4 straps. M5 stripes across each macro pick them up and meet the M6
# stripes of the core grid.
set sram_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]

# The alpha SRAMs draw about as much current for their area as the point pair, but their M4 pins are twice as
# long, and the drop analysis takes the current from the middle of each pin. Their own grid has M5 stripes at half
# the pitch.
if {$reinforced} {
  define_pdn_grid -macro -cells $alpha_master -name alpha -voltage_domains CORE -orient {R0 MY} \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid alpha -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
  add_pdn_connect -grid alpha -layers {M4 M5}
  add_pdn_connect -grid alpha -layers {M5 M6}
  set sram_masters [lsearch -all -inline -not -exact $sram_masters $alpha_master]
}
define_pdn_grid -macro -cells $sram_masters -name sram -voltage_domains CORE -orient {R0 MY} \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
