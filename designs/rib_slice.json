{
  "top": "rib_slice",
  "files": [
    "rtl/rib_slice.v",
    "rtl/rib_slice_queue.v",
    "rtl/rib_slice_pipe.v",
    "rtl/rib_slice_merge.v",
    "rtl/rib_slice_slot.v",
    "rtl/rib_slice_drain.v",
    "rtl/rib_slice_clear.v",
    "rtl/rib_mbist.v",
    "rtl/rib_sram_512x32.v",
    "rtl/rib_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rib_top_tb",
    "files": [
      "rtl/rib_top.v",
      "rtl/rib_front.v",
      "rtl/rib_ingress.v",
      "rtl/rib_west_pipe.v",
      "rtl/rib_window.v",
      "rtl/rib_crossbar.v",
      "rtl/rib_back.v",
      "rtl/rib_drain_sched.v",
      "rtl/rib_store.v",
      "rtl/rib_stream.v",
      "rtl/rib_sram_256x32.v",
      "rtl/rib_regs.v",
      "rtl/rib_event_counter.v",
      "rtl/rib_axil_bridge.v",
      "rtl/rib_tap.v",
      "rtl/rib_reset_sync.v",
      "rtl/rib_reset_sync_async.v",
      "rtl/rib_sync2.v",
      "tb/rib_model.sv",
      "tb/rib_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=columns",
      "+test=lanes",
      "+test=config",
      "+test=bist",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=access",
      "+test=queues +seed=4",
      "+test=stall +seed=3",
      "+test=lane_join,reenable_idle,reenable_discard,flush_frame_start,join_queued,join_request +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rib_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/rib_slice.func.sdc"]},
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
