rtl/dqc_pkg.sv
rtl/dqc_clock_gate.sv
rtl/dqc_bb_mul.sv
rtl/dqc_ext_inverse.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
tests/unit/inverter_reference_pkg.sv
tests/unit/ext_inverse_tb.sv
