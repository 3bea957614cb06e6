{
  "top": "idetx",
  "files": [
    "build/rectangle/src/rtl/idetx_pkg.sv",
    "build/rectangle/src/rtl/idetx_sync.sv",
    "build/rectangle/src/rtl/idetx_reset_sync.sv",
    "build/rectangle/src/rtl/idetx_clock_gate.sv",
    "build/rectangle/src/rtl/idetx_sram_2p.sv",
    "build/rectangle/src/rtl/idetx_classify.sv",
    "build/rectangle/src/rtl/idetx_hdrq.sv",
    "build/rectangle/src/rtl/idetx_payload.sv",
    "build/rectangle/src/rtl/idetx_arbiter.sv",
    "build/rectangle/src/rtl/idetx_framer.sv",
    "build/rectangle/src/rtl/idetx_counters.sv",
    "build/rectangle/src/rtl/idetx_ring.sv",
    "build/rectangle/src/rtl/idetx.sv"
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
    "top": "idetx_tb",
    "files": [
      "build/rectangle/src/tb/idetx_tb_pkg.sv",
      "build/rectangle/src/tb/idetx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,ordering",
      "+test=credits",
      "+test=backpressure",
      "+test=aggregation",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tee,refused,group_restart,group_credit,reset_ready,init_group,init_wrap,wait_rows,whole_groups"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rectangle/src/tb/idetx_tb_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "rectangle/config.mk",
    "sdc": [
      "constraints/idetx_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_margin_beats",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
