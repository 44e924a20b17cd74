../../rtl/dqc_pkg.sv
../../rtl/dqc_clock_gate.sv
../../tb/cells/ICGx2_ASAP7_75t_L.sv
../../rtl/dqc_row_ingress.sv
ingress_tb.sv
