{
  "top": "rbs_top",
  "files": [
    "rtl/rbs_pkg.sv",
    "rtl/rbs_assembly.sv",
    "rtl/rbs_cfg.sv",
    "rtl/rbs_cfg_bridge.sv",
    "rtl/rbs_clock_gate.sv",
    "rtl/rbs_e2e.sv",
    "rtl/rbs_egress.sv",
    "rtl/rbs_event_queue.sv",
    "rtl/rbs_mbist_collar.sv",
    "rtl/rbs_mbist_ctrl.sv",
    "rtl/rbs_packer.sv",
    "rtl/rbs_reset_sync.sv",
    "rtl/rbs_scheduler.sv",
    "rtl/rbs_sram_1p_512x16.sv",
    "rtl/rbs_sram_1p_512x32.sv",
    "rtl/rbs_sram_1p_512x64.sv",
    "rtl/rbs_sram_2p_256x32.sv",
    "rtl/rbs_sram_2p_512x32.sv",
    "rtl/rbs_sync.sv",
    "rtl/rbs_tap.sv",
    "rtl/rbs_top.sv",
    "rtl/rbs_upd_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "clk_cfg", "period_ns": 13.332, "target_ns": 13.332},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rbs_tb",
    "files": ["model/rbs_model.sv", "tb/*.sv"],
    "inc": [],
    "data": null,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=mbist", "+test=mbist_faults", "+test=resets", "+test=collisions", "+test=descriptors", "+test=e2e", "+test=streams", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rbs_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_placements_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
