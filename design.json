{
  "top": "txg",
  "files": [
    "rtl/txg_sync.sv",
    "rtl/txg_reset_sync.sv",
    "rtl/txg_clock_gate.sv",
    "rtl/txg_ram_256x128.sv",
    "rtl/txg_regfile_32x46.sv",
    "rtl/txg_cpl_in.sv",
    "rtl/txg_req_in.sv",
    "rtl/txg_writer.sv",
    "rtl/txg_tracker.sv",
    "rtl/txg_ctx.sv",
    "rtl/txg_rob.sv",
    "rtl/txg_sched.sv",
    "rtl/txg_xbar.sv",
    "rtl/txg_lane.sv",
    "rtl/txg_merge.sv",
    "rtl/txg_hdr.sv",
    "rtl/txg_csum.sv",
    "rtl/txg_pkt_out.sv",
    "rtl/txg_ring.sv",
    "rtl/txg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7111,
      "target_ns": 0.7111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txg_tb",
    "files": [
      "tb/txg_ref.sv",
      "tb/txg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=review",
      "+test=second",
      "+test=malformed",
      "+test=ring",
      "+test=resets",
      "+test=crossing",
      "+test=random",
      "+test=random +seed=2",
      "+test=second +seed=22",
      "+test=workload +seed=95",
      "+test=onelane"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/txg_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/txg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beat_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
