../../rtl/dqc_pkg.sv
../../rtl/dqc_clock_gate.sv
../../tb/cells/ICGx2_ASAP7_75t_L.sv
../../rtl/dqc_stall_ctrl.sv
../../rtl/dqc_quotient_stage.sv
quotient_stage_tb.sv
