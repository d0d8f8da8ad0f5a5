{
  "top": "voq_top",
  "files": [
    "rtl/voq_pkg.sv",
    "rtl/sram_*.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/slice_*.sv",
    "rtl/voq_slice.sv",
    "rtl/cdc_*.sv",
    "rtl/strip_*.sv",
    "rtl/hub_*.sv",
    "rtl/grant_*.sv",
    "rtl/req_*.sv",
    "rtl/lapse_timebase.sv",
    "rtl/reset_sync.sv",
    "rtl/voq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voq_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=trims",
      "+test=limits",
      "+test=backpressure +seed=1",
      "+test=saturation",
      "+test=ahb",
      "+test=review",
      "+test=headers",
      "+test=idle_voqs",
      "+test=port_rules"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/voq_model.py",
  "macros": [
    "voq_slice",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/voq_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_gbps_min",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
