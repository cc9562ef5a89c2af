{
  "top": "ppmrx",
  "files": [
    "build/metal_revision/src/rtl/clock_gate.v",
    "build/metal_revision/src/rtl/synchronizer.v",
    "build/metal_revision/src/rtl/reset_synchronizer.v",
    "build/metal_revision/src/rtl/test_clock_mux.v",
    "build/metal_revision/src/rtl/sram_1p_512x64.v",
    "build/metal_revision/src/rtl/sram_1p_512x32.v",
    "build/metal_revision/src/rtl/sram_2p_512x16.v",
    "build/metal_revision/src/rtl/apb_registers.v",
    "build/metal_revision/src/rtl/branch_metric.v",
    "build/metal_revision/src/rtl/estimator.v",
    "build/metal_revision/src/rtl/estimator_log.v",
    "build/metal_revision/src/rtl/estimator_power.v",
    "build/metal_revision/src/rtl/estimator_slot_sum.v",
    "build/metal_revision/src/rtl/estimator_table_entry.v",
    "build/metal_revision/src/rtl/ingest.v",
    "build/metal_revision/src/rtl/inner_detector.v",
    "build/metal_revision/src/rtl/inner_maxstar.v",
    "build/metal_revision/src/rtl/message_memory.v",
    "build/metal_revision/src/rtl/outer_acs.v",
    "build/metal_revision/src/rtl/outer_address.v",
    "build/metal_revision/src/rtl/outer_alpha_update.v",
    "build/metal_revision/src/rtl/outer_beta_update.v",
    "build/metal_revision/src/rtl/outer_branch.v",
    "build/metal_revision/src/rtl/outer_output.v",
    "build/metal_revision/src/rtl/outer_siso.v",
    "build/metal_revision/src/rtl/outer_window_buffer.v",
    "build/metal_revision/src/rtl/pass_sequencer.v",
    "build/metal_revision/src/rtl/ppmrx.v"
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
      "build/metal_revision/src/tb/ppmrx_protocol.sv",
      "build/metal_revision/src/tb/ppmrx_tb.sv"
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
  "model": "build/metal_revision/src/model/ppmrx_model.py",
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
