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
    "rtl/ppmrx.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ppmrx_tb",
    "files": ["tb/ppmrx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ppmrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
