{
  "top": "texture_filter",
  "files": [
    "rtl/common/tfu_pkg.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/texel_bank.sv",
    "rtl/common/return_ram.sv",
    "rtl/partition/channel_leading_zeros.sv",
    "rtl/partition/channel_filter.sv",
    "rtl/partition/weight_unit.sv",
    "rtl/partition/interpolator.sv",
    "rtl/partition/pixel_queue.sv",
    "rtl/partition/fill_buffer.sv",
    "rtl/partition/bank_arbiter.sv",
    "rtl/partition/texel_crossbar.sv",
    "rtl/partition/filter_partition.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/core_config.sv",
    "rtl/top/stall_counter.sv",
    "rtl/top/stall_counters.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/ring_unit.sv",
    "rtl/top/texel_unpack.sv",
    "rtl/top/fill_input.sv",
    "rtl/top/request_input.sv",
    "rtl/top/return_buffer.sv",
    "rtl/top/texture_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "top": "tfu_tb",
    "files": [
      "tb/tfu_model_pkg.sv",
      "tb/tfu_tb_pkg.sv",
      "tb/tfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=accuracy +seed=1",
      "+test=ordering +seed=1",
      "+test=conflict +seed=1",
      "+test=backpressure +seed=1",
      "+test=forced_fills +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=ring_config +seed=1",
      "+test=inactive +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tfu_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "filter_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_top.tcl",
    "sdc": [
      "constraints/texture_filter_1200mhz.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "BE-HB: A Hybrid Bit-Width Convolution Processing Unit Based on Block Floating Point"
    ]
  }
}
