{
  "top": "opaleye_kf",
  "files": [
    "rtl/opaleye_pkg.sv",
    "rtl/kf_config_pkg.sv",
    "rtl/opaleye_axi.sv",
    "rtl/opaleye_cand_path.sv",
    "rtl/opaleye_cand_store.sv",
    "rtl/opaleye_clock_gate.sv",
    "rtl/opaleye_clock_root.sv",
    "rtl/opaleye_counters.sv",
    "rtl/opaleye_dispatch.sv",
    "rtl/opaleye_finder.sv",
    "rtl/opaleye_input.sv",
    "rtl/opaleye_input_port.sv",
    "rtl/opaleye_kf.sv",
    "rtl/opaleye_lane_config.sv",
    "rtl/opaleye_mbist.sv",
    "rtl/opaleye_mbist_collar.sv",
    "rtl/opaleye_reset_sync.sv",
    "rtl/opaleye_return.sv",
    "rtl/opaleye_sram_128x64.sv",
    "rtl/opaleye_sram_256x128.sv",
    "rtl/opaleye_stub_store.sv",
    "rtl/opaleye_sync.sv",
    "rtl/kf_carry_save_multiply.sv",
    "rtl/kf_config.sv",
    "rtl/kf_feed.sv",
    "rtl/kf_input_buffer.sv",
    "rtl/kf_kalman.sv",
    "rtl/kf_lane.sv",
    "rtl/kf_output.sv",
    "rtl/kf_prep.sv",
    "rtl/kf_regfile_32x46.sv",
    "rtl/kf_regfile_64x64.sv",
    "rtl/kf_slot_table.sv",
    "rtl/kf_union.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "opaleye_kf_tb",
    "files": [
      "tb/opaleye_kf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=six_stub",
      "+test=quarter",
      "+test=idle",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=backpressure",
      "+test=limits",
      "+test=duplicates",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault",
      "+test=stream_first,cand_ahead,ready_start,tag_eight,mbist_abort,last_slot,stall_timing,ring_phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "kf_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/opaleye_kf/config.mk",
    "sdc": [
      "constraints/opaleye_kf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tracks_per_slot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
