{
  "top": "aquifer_dcf",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_single_port.v",
    "rtl/apb_registers.v",
    "rtl/config_crossing.v",
    "rtl/shot_input.v",
    "rtl/rule_checker.v",
    "rtl/slot_allocator.v",
    "rtl/expiry_scanner.v",
    "rtl/window_manager.v",
    "rtl/tree_node_list.v",
    "rtl/tree_flop_level.v",
    "rtl/tree_sram_level.v",
    "rtl/interval_tree.v",
    "rtl/neighbor_cache.v",
    "rtl/overlap_lane.v",
    "rtl/cut_table.v",
    "rtl/dose_checker.v",
    "rtl/cut_planner.v",
    "rtl/refracture.v",
    "rtl/output_buffer.v",
    "rtl/violation_stream.v",
    "rtl/aquifer_dcf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "aquifer_dcf_tb",
    "files": ["tb/aquifer_dcf_tb_pkg.sv", "tb/aquifer_dcf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=registers",
      "+test=cuts",
      "+test=neighbors",
      "+test=window",
      "+test=tree",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aquifer_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_kshot", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
