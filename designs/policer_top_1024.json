{
  "top": "policer_top",
  "files": [
    "rtl/policer_pkg.sv",
    "rtl/policer_clock_gate.sv",
    "rtl/policer_meter.sv",
    "rtl/policer_ram_child_config.sv",
    "rtl/policer_ram_child_state.sv",
    "rtl/policer_ram_parent_config.sv",
    "rtl/policer_ram_parent_state.sv",
    "rtl/policer_ram_parent_map.sv",
    "rtl/policer_slice.sv",
    "rtl/policer_slice_ages.sv",
    "rtl/policer_slice_init.sv",
    "rtl/policer_slice_issue.sv",
    "rtl/policer_slice_memory.sv",
    "rtl/policer_slice_parent_map.sv",
    "rtl/policer_slice_queue.sv",
    "rtl/policer_slice_refresh.sv",
    "rtl/policer_slice_ring.sv",
    "rtl/policer_slice_tracker.sv",
    "rtl/policer_top.sv",
    "rtl/policer_top_config.sv",
    "rtl/policer_top_counters.sv",
    "rtl/policer_top_reset.sv",
    "rtl/policer_top_ring.sv",
    "rtl/policer_top_scan.sv",
    "rtl/policer_top_station.sv",
    "rtl/policer_top_time.sv"
  ],
  "inc": [],
  "defines": [
    "POLICER_CHILDREN=1024"
  ],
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
      "tb/policer_model.sv",
      "tb/policer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload +children=1024 +map_children=512",
      "+test=contention +children=1024",
      "+test=config +children=1024",
      "+test=borrow +children=1024",
      "+test=timebase +children=1024",
      "+test=read_clear +children=1024",
      "+test=backpressure +children=1024",
      "+test=packets +children=1024",
      "+test=reset +children=1024",
      "+test=rates +children=1024",
      "+test=random +seed=7 +children=1024",
      "+test=ages +children=1024"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/policer_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "policer_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/policer_top_1024/config.mk",
    "sdc": [
      "constraints/policer_top_1024_func.sdc"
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
