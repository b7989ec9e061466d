{
  "top": "hoodoo_corr",
  "files": [
    "rtl/corr_sync.sv",
    "rtl/corr_reset_sync.sv",
    "rtl/corr_clock_gate.sv",
    "rtl/corr_bank.sv",
    "rtl/corr_code_mem.sv",
    "rtl/corr_input.sv",
    "rtl/corr_sequencer.sv",
    "rtl/corr_lag.sv",
    "rtl/corr_group.sv",
    "rtl/corr_array.sv",
    "rtl/corr_saturating_adder.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_readout.sv",
    "rtl/corr_event_counter.sv",
    "rtl/corr_regs.sv",
    "rtl/corr_reg_bridge.sv",
    "rtl/hoodoo_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hoodoo_corr_tb",
    "files": [
      "tb/corr_model.sv",
      "tb/hoodoo_corr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=align +seed=2",
      "+test=sweep",
      "+test=window +seed=3",
      "+test=fifo +seed=4",
      "+test=ready +seed=5",
      "+test=sizes +seed=6",
      "+test=registers +seed=7",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=sustained +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/corr_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
