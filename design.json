{
  "top": "tl1",
  "files": [
    "rtl/tl1_reset_sync.sv",
    "rtl/tl1_clock_gate.sv",
    "rtl/tl1_bank_clock_gate.sv",
    "rtl/tl1_data_sram.sv",
    "rtl/tl1_tag_sram.sv",
    "rtl/tl1_csr.sv",
    "rtl/tl1_xbar.sv",
    "rtl/tl1_fill.sv",
    "rtl/tl1_queue.sv",
    "rtl/tl1_filter.sv",
    "rtl/tl1_stride.sv",
    "rtl/tl1_pfctl.sv",
    "rtl/tl1_tag_pipe.sv",
    "rtl/tl1.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "axi_clk", "period_ns": 1.778, "target_ns": 1.778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tl1_tb",
    "files": ["tb/tl1_ref_model.sv", "tb/tl1_l2_model.sv", "tb/tl1_axi_master.sv", "tb/tl1_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=misses",
      "+test=prefetch_drops",
      "+test=filter",
      "+test=hazards",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=invalidate",
      "+test=registers",
      "+test=random +seed=1",
      "+test=stride,page"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tl1_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tl1_clocks.sdc", "constraints/tl1_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Dynamic Prefetch Filtering Schemes to enhance Utilization of Data Cache"]}
}
