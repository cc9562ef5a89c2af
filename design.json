{
  "top": "ppmrx",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/test_clock_mux.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_1p_512x32.v",
    "rtl/sram_2p_512x16.v",
    "rtl/apb_registers.v",
    "rtl/branch_metric.v",
    "rtl/estimator.v",
    "rtl/estimator_log.v",
    "rtl/estimator_power.v",
    "rtl/estimator_slot_sum.v",
    "rtl/estimator_table_entry.v",
    "rtl/ingest.v",
    "rtl/inner_detector.v",
    "rtl/inner_maxstar.v",
    "rtl/message_memory.v",
    "rtl/outer_acs.v",
    "rtl/outer_address.v",
    "rtl/outer_alpha_update.v",
    "rtl/outer_beta_update.v",
    "rtl/outer_branch.v",
    "rtl/outer_output.v",
    "rtl/outer_siso.v",
    "rtl/outer_window_buffer.v",
    "rtl/pass_sequencer.v",
    "rtl/ppmrx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppmrx_tb",
    "files": [
      "tb/ppmrx_protocol.sv",
      "tb/ppmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=first_frame",
      "+test=buffers_full",
      "+test=registers",
      "+test=dark",
      "+test=short",
      "+test=threshold",
      "+test=wrap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ppmrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
