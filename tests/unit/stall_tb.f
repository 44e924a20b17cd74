../../rtl/dqc_stall_ctrl.sv
stall_tb.sv
