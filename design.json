{
  "top": "hornsea_dqc",
  "files": [
    "rtl/dqc_pkg.sv",
    "rtl/dqc_apb_bridge.sv",
    "rtl/dqc_batch_inverter.sv",
    "rtl/dqc_bb_mul.sv",
    "rtl/dqc_clock_gate.sv",
    "rtl/dqc_column_combiner.sv",
    "rtl/dqc_ext_inverse.sv",
    "rtl/dqc_frame_scheduler.sv",
    "rtl/dqc_karatsuba_combine.sv",
    "rtl/dqc_karatsuba_expand.sv",
    "rtl/dqc_pass_sequencer.sv",
    "rtl/dqc_quotient_stage.sv",
    "rtl/dqc_regfile.sv",
    "rtl/dqc_reset_sync.sv",
    "rtl/dqc_row_ingress.sv",
    "rtl/dqc_sram_128x64.sv",
    "rtl/dqc_sram_256x128.sv",
    "rtl/dqc_sram_256x32.sv",
    "rtl/dqc_stall_ctrl.sv",
    "rtl/dqc_sync.sv",
    "rtl/hornsea_dqc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hornsea_dqc_tb",
    "files": ["model/dqc_model_pkg.sv", "tb/hornsea_dqc_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure",
      "+test=c1",
      "+test=codd",
      "+test=c128",
      "+test=stall_sweep",
      "+test=pq_starve",
      "+test=resets",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dqc_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/hornsea_dqc_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_row", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
