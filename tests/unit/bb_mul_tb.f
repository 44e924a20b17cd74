rtl/dqc_pkg.sv
rtl/dqc_clock_gate.sv
rtl/dqc_bb_mul.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
tests/unit/bb_mul_tb.sv
