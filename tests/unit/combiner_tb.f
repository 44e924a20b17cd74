../../rtl/dqc_pkg.sv
../../rtl/dqc_clock_gate.sv
../../tb/cells/ICGx2_ASAP7_75t_L.sv
../../rtl/dqc_bb_mul.sv
../../rtl/dqc_sram_128x64.sv
../../tb/sram/fakeram7_128x64.sv
../../rtl/dqc_column_combiner.sv
combiner_tb.sv
