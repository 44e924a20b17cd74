rtl/dqc_pkg.sv
rtl/dqc_clock_gate.sv
rtl/dqc_sram_256x32.sv
rtl/dqc_sram_256x128.sv
rtl/dqc_bb_mul.sv
rtl/dqc_ext_inverse.sv
rtl/dqc_frame_scheduler.sv
rtl/dqc_karatsuba_expand.sv
rtl/dqc_karatsuba_combine.sv
rtl/dqc_batch_inverter.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
tb/sram/fakeram7_256x32.sv
tb/sram/fakeram_256x128.sv
tests/unit/inverter_reference_pkg.sv
tests/unit/batch_inverter_tb.sv
