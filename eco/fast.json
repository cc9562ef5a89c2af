{
  "top": "ppmrx",
  "files": [
    "build/fast_grade/src/rtl/clock_gate.v",
    "build/fast_grade/src/rtl/synchronizer.v",
    "build/fast_grade/src/rtl/reset_synchronizer.v",
    "build/fast_grade/src/rtl/test_clock_mux.v",
    "build/fast_grade/src/rtl/sram_1p_512x64.v",
    "build/fast_grade/src/rtl/sram_1p_512x32.v",
    "build/fast_grade/src/rtl/sram_2p_512x16.v",
    "build/fast_grade/src/rtl/apb_registers.v",
    "build/fast_grade/src/rtl/branch_metric.v",
    "build/fast_grade/src/rtl/estimator.v",
    "build/fast_grade/src/rtl/estimator_log.v",
    "build/fast_grade/src/rtl/estimator_power.v",
    "build/fast_grade/src/rtl/estimator_slot_sum.v",
    "build/fast_grade/src/rtl/estimator_table_entry.v",
    "build/fast_grade/src/rtl/ingest.v",
    "build/fast_grade/src/rtl/inner_detector.v",
    "build/fast_grade/src/rtl/inner_maxstar.v",
    "build/fast_grade/src/rtl/message_memory.v",
    "build/fast_grade/src/rtl/outer_acs.v",
    "build/fast_grade/src/rtl/outer_address.v",
    "build/fast_grade/src/rtl/outer_alpha_update.v",
    "build/fast_grade/src/rtl/outer_beta_update.v",
    "build/fast_grade/src/rtl/outer_branch.v",
    "build/fast_grade/src/rtl/outer_output.v",
    "build/fast_grade/src/rtl/outer_siso.v",
    "build/fast_grade/src/rtl/outer_window_buffer.v",
    "build/fast_grade/src/rtl/pass_sequencer.v",
    "build/fast_grade/src/rtl/ppmrx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.4,
      "target_ns": 7.4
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
      "build/fast_grade/src/tb/ppmrx_protocol.sv",
      "build/fast_grade/src/tb/ppmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=hold",
      "+test=hold_race",
      "+test=hold_registers",
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=first_frame",
      "+test=buffers_full",
      "+test=registers",
      "+test=short",
      "+test=threshold",
      "+test=wrap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fast_grade/src/model/ppmrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_fast.sdc"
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
