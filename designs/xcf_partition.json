{
  "top": "xcf_partition",
  "files": [
    "rtl/xcf_synchronizer.v",
    "rtl/xcf_clock_gate.v",
    "rtl/xcf_find_first.v",
    "rtl/xcf_secded_decoder.v",
    "rtl/xcf_ram_128x64.v",
    "rtl/xcf_ram_64x64.v",
    "rtl/xcf_ring_access.v",
    "rtl/xcf_ring_node.v",
    "rtl/xcf_ingress.v",
    "rtl/xcf_line_buffer.v",
    "rtl/xcf_slot_allocator.v",
    "rtl/xcf_scoreboard.v",
    "rtl/xcf_egress.v",
    "rtl/xcf_partition_registers.v",
    "rtl/xcf_partition.v",
    "tb/macros/fakeregfile_128x64.v",
    "tb/macros/fakeregfile_64x64.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "xcf_tb",
    "files": [
      "rtl/xcf_arbiter.v",
      "rtl/xcf_input_queue.v",
      "rtl/xcf_reset_bypass.v",
      "rtl/xcf_reset_control.v",
      "rtl/xcf_crossbar.v",
      "rtl/xcf_credit_pools.v",
      "rtl/xcf_completion_tracker.v",
      "rtl/xcf_top_registers.v",
      "rtl/xcf_top.v",
      "tb/xcf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=smoke +damage_header",
      "+test=random +seed=2",
      "+test=copies +seed=3",
      "+test=backpressure +seed=4",
      "+test=protocol",
      "+test=core_reset +seed=5",
      "+test=reset_sweep",
      "+test=ring_reset +seed=6",
      "+test=ring_access +seed=7",
      "+test=hashed +seed=8",
      "+test=deep +seed=9",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xcf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xcf_partition.mk",
    "sdc": [
      "sdc/xcf_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
