{
  "top": "voq_slice",
  "files": [
    "rtl/voq_pkg.sv",
    "rtl/sram_*.sv",
    "rtl/clock_gate.sv",
    "rtl/slice_*.sv",
    "rtl/voq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "voq_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/cdc_*.sv",
      "rtl/strip_*.sv",
      "rtl/hub_*.sv",
      "rtl/grant_*.sv",
      "rtl/req_*.sv",
      "rtl/lapse_timebase.sv",
      "rtl/reset_sync.sv",
      "rtl/voq_top.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/voq_slice.sdc"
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
