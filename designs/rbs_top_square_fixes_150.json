{
  "top": "rbs_top",
  "files": [
    "build/square_150_v1_sources/rtl/rbs_pkg.sv",
    "build/square_150_v1_sources/rtl/rbs_assembly.sv",
    "build/square_150_v1_sources/rtl/rbs_cfg.sv",
    "build/square_150_v1_sources/rtl/rbs_cfg_bridge.sv",
    "build/square_150_v1_sources/rtl/rbs_clock_gate.sv",
    "build/square_150_v1_sources/rtl/rbs_e2e.sv",
    "build/square_150_v1_sources/rtl/rbs_egress.sv",
    "build/square_150_v1_sources/rtl/rbs_event_queue.sv",
    "build/square_150_v1_sources/rtl/rbs_mbist_collar.sv",
    "build/square_150_v1_sources/rtl/rbs_mbist_ctrl.sv",
    "build/square_150_v1_sources/rtl/rbs_packer.sv",
    "build/square_150_v1_sources/rtl/rbs_reset_sync.sv",
    "build/square_150_v1_sources/rtl/rbs_scheduler.sv",
    "build/square_150_v1_sources/rtl/rbs_sram_1p_512x16.sv",
    "build/square_150_v1_sources/rtl/rbs_sram_1p_512x32.sv",
    "build/square_150_v1_sources/rtl/rbs_sram_1p_512x64.sv",
    "build/square_150_v1_sources/rtl/rbs_sram_2p_256x32.sv",
    "build/square_150_v1_sources/rtl/rbs_sram_2p_512x32.sv",
    "build/square_150_v1_sources/rtl/rbs_sync.sv",
    "build/square_150_v1_sources/rtl/rbs_tap.sv",
    "build/square_150_v1_sources/rtl/rbs_top.sv",
    "build/square_150_v1_sources/rtl/rbs_upd_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_cfg",
      "period_ns": 13.332,
      "target_ns": 13.332
    },
    {
      "port": "tck",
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
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbs_tb",
    "files": [
      "build/square_150_v1_sources/model/rbs_model.sv",
      "build/square_150_v1_sources/tb/rbs_tb.sv"
    ],
    "inc": [],
    "data": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_faults",
      "+test=resets",
      "+test=collisions",
      "+test=descriptors",
      "+test=e2e",
      "+test=streams",
      "+test=status",
      "+test=access_error",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/square_150_v1_sources/model/rbs_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_placements_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
