rtl/dqc_pkg.sv
rtl/dqc_sync.sv
rtl/dqc_reset_sync.sv
rtl/dqc_clock_gate.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
rtl/dqc_apb_bridge.sv
rtl/dqc_regfile.sv
rtl/dqc_pass_sequencer.sv
tests/unit/apb_regfile_tb.sv
