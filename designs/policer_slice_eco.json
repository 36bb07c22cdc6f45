{
  "top": "policer_slice",
  "files": [
    "build/eco/src/rtl/policer_pkg.sv",
    "build/eco/src/rtl/policer_clock_gate.sv",
    "build/eco/src/rtl/policer_meter.sv",
    "build/eco/src/rtl/policer_ram_child_config.sv",
    "build/eco/src/rtl/policer_ram_child_state.sv",
    "build/eco/src/rtl/policer_ram_parent_config.sv",
    "build/eco/src/rtl/policer_ram_parent_state.sv",
    "build/eco/src/rtl/policer_slice.sv",
    "build/eco/src/rtl/policer_slice_ages.sv",
    "build/eco/src/rtl/policer_slice_init.sv",
    "build/eco/src/rtl/policer_slice_issue.sv",
    "build/eco/src/rtl/policer_slice_memory.sv",
    "build/eco/src/rtl/policer_slice_parent_map.sv",
    "build/eco/src/rtl/policer_slice_queue.sv",
    "build/eco/src/rtl/policer_slice_refresh.sv",
    "build/eco/src/rtl/policer_slice_ring.sv",
    "build/eco/src/rtl/policer_slice_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "policer_tb",
    "files": [
      "build/eco/src/rtl/policer_top.sv",
      "build/eco/src/rtl/policer_top_config.sv",
      "build/eco/src/rtl/policer_top_counters.sv",
      "build/eco/src/rtl/policer_top_reset.sv",
      "build/eco/src/rtl/policer_top_ring.sv",
      "build/eco/src/rtl/policer_top_scan.sv",
      "build/eco/src/rtl/policer_top_station.sv",
      "build/eco/src/rtl/policer_top_time.sv",
      "build/eco/src/tb/policer_model.sv",
      "build/eco/src/tb/policer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=config",
      "+test=borrow",
      "+test=timebase",
      "+test=read_clear",
      "+test=backpressure",
      "+test=packets",
      "+test=reset",
      "+test=rates",
      "+test=random +seed=7",
      "+test=ages"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/policer_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/policer_slice/config.mk",
    "sdc": [
      "constraints/policer_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
