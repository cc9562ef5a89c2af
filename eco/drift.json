{
  "top": "ppmrx",
  "files": [
    "build/drift_revision/src/rtl/clock_gate.v",
    "build/drift_revision/src/rtl/synchronizer.v",
    "build/drift_revision/src/rtl/reset_synchronizer.v",
    "build/drift_revision/src/rtl/test_clock_mux.v",
    "build/drift_revision/src/rtl/sram_1p_512x64.v",
    "build/drift_revision/src/rtl/sram_1p_512x32.v",
    "build/drift_revision/src/rtl/sram_2p_512x16.v",
    "build/drift_revision/src/rtl/apb_registers.v",
    "build/drift_revision/src/rtl/branch_metric.v",
    "build/drift_revision/src/rtl/estimator.v",
    "build/drift_revision/src/rtl/estimator_log.v",
    "build/drift_revision/src/rtl/estimator_power.v",
    "build/drift_revision/src/rtl/estimator_slot_sum.v",
    "build/drift_revision/src/rtl/ingest.v",
    "build/drift_revision/src/rtl/inner_detector.v",
    "build/drift_revision/src/rtl/inner_maxstar.v",
    "build/drift_revision/src/rtl/message_memory.v",
    "build/drift_revision/src/rtl/outer_acs.v",
    "build/drift_revision/src/rtl/outer_address.v",
    "build/drift_revision/src/rtl/outer_alpha_update.v",
    "build/drift_revision/src/rtl/outer_beta_update.v",
    "build/drift_revision/src/rtl/outer_branch.v",
    "build/drift_revision/src/rtl/outer_output.v",
    "build/drift_revision/src/rtl/outer_siso.v",
    "build/drift_revision/src/rtl/outer_window_buffer.v",
    "build/drift_revision/src/rtl/pass_sequencer.v",
    "build/drift_revision/src/rtl/ppmrx.v"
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
      "build/drift_revision/src/tb/ppmrx_protocol.sv",
      "build/drift_revision/src/tb/ppmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=drift_workload",
      "+test=drift_rate",
      "+test=drift_wrap",
      "+test=drift_dark",
      "+test=drift_faint",
      "+test=drift_reset",
      "+test=drift_toggle",
      "+test=drift_extremes",
      "+test=drift_bound",
      "+test=hold",
      "+test=hold_race",
      "+test=drift_hold"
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
