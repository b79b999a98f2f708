{
  "top": "shadow_slice",
  "files": [
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_128x64_1r1w.sv",
    "rtl/common/ring_node.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/inflight_table.sv",
    "rtl/slice/row_state.sv",
    "rtl/slice/state_pipeline.sv",
    "rtl/slice/coherence_checker.sv",
    "rtl/slice/error_capture.sv",
    "rtl/slice/slice_counters.sv",
    "rtl/slice/slice_registers.sv",
    "rtl/slice/shadow_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "stress_engine_tb",
    "files": [
      "rtl/top/config_register.sv",
      "rtl/top/run_control.sv",
      "rtl/top/top_registers.sv",
      "rtl/top/request_agent.sv",
      "rtl/top/stream_queue.sv",
      "rtl/top/slice_arbiter.sv",
      "rtl/top/event_router.sv",
      "rtl/top/notice_bus.sv",
      "rtl/top/error_collector.sv",
      "rtl/top/stress_engine.sv",
      "tb/bench_pkg.sv",
      "tb/ring_driver.sv",
      "tb/fabric_model.sv",
      "tb/reference_model.sv",
      "tb/stress_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_cases.txt"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=trigger",
      "+test=same_line",
      "+test=crossing,overtaken_writeback",
      "+test=imbalance",
      "+test=errors",
      "+test=ring_control,drain_restart",
      "+test=core_reset,reset_ports,reset_access",
      "+test=ring_reset",
      "+test=agents,late_completion,repeated_set",
      "+test=model_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shadow_slice/config.mk",
    "sdc": [
      "constraints/shadow_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Investigation of Transactional Memory Using FPGAs"
    ]
  }
}