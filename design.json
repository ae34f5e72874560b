{
  "top": "amc",
  "files": [
    "rtl/amc_buffer.sv",
    "rtl/amc_clock_gate.sv",
    "rtl/amc_config.sv",
    "rtl/amc_decision.sv",
    "rtl/amc_ingress_cdc.sv",
    "rtl/amc_lane.sv",
    "rtl/amc_moments.sv",
    "rtl/amc_parser.sv",
    "rtl/amc_prune.sv",
    "rtl/amc_prune_mult.sv",
    "rtl/amc_reset_sync.sv",
    "rtl/amc_score_ctrl.sv",
    "rtl/amc_sram_buf.sv",
    "rtl/amc_sram_table.sv",
    "rtl/amc_sync.sv",
    "rtl/amc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "eq_clk",
      "period_ns": 8.928,
      "target_ns": 8.928
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "eq_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amc_tb",
    "files": [
      "tb/amc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 17,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_table",
      "+test=reset_eq",
      "+test=errors",
      "+test=ordering",
      "+test=classify",
      "+test=thresholds",
      "+test=counter_wrap",
      "+test=moment_steps",
      "+test=status_counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/amc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/amc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
