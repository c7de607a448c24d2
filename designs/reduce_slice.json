{
  "top": "reduce_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/shift_clock_delay.sv",
    "rtl/common/sram_1p_256x128.sv",
    "rtl/common/sram_2p_128x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/block_decoder.sv",
    "rtl/slice/block_tracker.sv",
    "rtl/slice/egress_packer.sv",
    "rtl/slice/ingress_queue.sv",
    "rtl/slice/leading_one.sv",
    "rtl/slice/lfsr_lane.sv",
    "rtl/slice/memory_bist.sv",
    "rtl/slice/partial_sum_accumulator.sv",
    "rtl/slice/prefix_adder.sv",
    "rtl/slice/reduce_slice.sv",
    "rtl/slice/requant_lane.sv",
    "rtl/slice/requantizer.sv",
    "rtl/slice/slice_config.sv",
    "rtl/slice/slice_ring_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "allreduce_tb",
    "files": [
      "rtl/top/allreduce_engine.sv",
      "rtl/top/egress_merge.sv",
      "rtl/top/egress_port.sv",
      "rtl/top/ingress_port.sv",
      "rtl/top/ingress_steering.sv",
      "rtl/top/link_credit_return.sv",
      "rtl/top/link_fifo.sv",
      "rtl/top/round_robin_arbiter.sv",
      "rtl/top/round_robin_pick.sv",
      "rtl/top/slice_input_mux.sv",
      "rtl/top/test_clock_control.sv",
      "rtl/top/top_counters.sv",
      "rtl/top/top_ring_node.sv",
      "tb/ingress_agent.sv",
      "tb/egress_agent.sv",
      "tb/ring_agent.sv",
      "tb/result_scoreboard.sv",
      "tb/allreduce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=requant",
      "+test=mixed",
      "+test=overflow",
      "+test=credits",
      "+test=table",
      "+test=ring",
      "+test=bist",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=handshake",
      "+test=groups"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/reduce_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}