# ARGUMENTS
# make passes the lists from design.json, and the script runs from the project's root.
set rtl_files [lassign $argv out_dir sdc_file top macros]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir

# LIBRARIES
# The first file sets the units (ps, fF). Flops and clock gates come from LVT alone.
set lvt {}
set slvt {}
foreach group {SEQ INVBUF SIMPLE AO OA} {
  lappend lvt {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]
  if {$group ne "SEQ"} {
    lappend slvt {*}[glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib*]
  }
}
read_liberty {*}$lvt
read_liberty {*}$slvt
read_liberty {*}[lmap macro $macros { string cat $lib_dir/$macro.lib }]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef {*}[lmap macro $macros { string cat $platform_dir/lef/$macro.lef }]
flow_source $platform_dir/setRC.tcl

# CELLS
# Scan later swaps each flop for an SDFH twin, which exists only for the rising-edge DFFHQN flops. DFFASRHQNx1
# stays for the reset synchronizers, which are not scanned. The weakest drives are the platform's own bar.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQ* DHL* DLL*
  ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6p67DC_* ICGx8DC_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS AND CLOCK GATES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx2_ASAP7_75t_L
set_thread_count 4

# SLVT may make up at most 35% of the cells. A higher price on leakage keeps it near a fifth here, which leaves
# room for the repairs of layout.
set_layout_estimate -figures {leak_price 0.15}

# SOURCES AND CONSTRAINTS
read_rtl -top $top -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
