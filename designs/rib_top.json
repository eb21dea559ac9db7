{
  "top": "rib_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.5106, "target_ns": 8.5106},
    {"port": "axil_clk", "period_ns": 17.0212, "target_ns": 17.0212},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rib_top_tb",
    "files": ["tb/rib_model.sv", "tb/rib_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=hazards", "+test=columns", "+test=lanes", "+test=config",
                 "+test=bist", "+test=resets +seed=1", "+test=resets +seed=2", "+test=access", "+test=queues +seed=4",
                 "+test=stall +seed=3",
                 "+test=lane_join,reenable_idle,reenable_discard,flush_frame_start,join_queued,join_request +seed=5"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rib_model.sv",
  "macros": ["rib_slice", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/rib_top.func.sdc"]},
  "goal": {"figure": "bench_returns_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
