{
  "top": "esc_engine",
  "files": [
    "rtl/esc_check_enable.sv",
    "rtl/esc_sync.sv",
    "rtl/esc_clock_gate.sv",
    "rtl/esc_sram_64x28.sv",
    "rtl/esc_sram_64x256.sv",
    "rtl/esc_lane.sv",
    "rtl/esc_exit_buffer.sv",
    "rtl/esc_engine_ring.sv",
    "rtl/esc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_in_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "powassan_esc_tb",
    "files": [
      "rtl/esc_check_enable.sv",
      "rtl/esc_sync.sv",
      "rtl/esc_clock_gate.sv",
      "rtl/esc_sram_64x28.sv",
      "rtl/esc_sram_64x256.sv",
      "rtl/esc_lane.sv",
      "rtl/esc_exit_buffer.sv",
      "rtl/esc_engine_ring.sv",
      "rtl/esc_spine_south.sv",
      "rtl/esc_station.sv",
      "rtl/esc_topk.sv",
      "rtl/esc_spine_north.sv",
      "rtl/powassan_esc.sv",
      "model/esc_model.sv",
      "tb/esc_bench_if.sv",
      "tb/esc_bench_pkg.sv",
      "tb/powassan_esc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload,random,tags,exits +period_ns=0.909",
      "+test=resets,handoff +period_ns=0.909",
      "+test=ports,load,spacing +period_ns=0.909",
      "+test=random,exits,latency +seed=2 +period_ns=0.909"
    ],
    "instance": "dut.u_p0w"
  },
  "spec": "doc/specification.rst",
  "model": "model/esc_model.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/esc_engine/config.mk",
    "sdc": [
      "flow/constraints/esc_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_doc_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}