{
  "top": "dpe_quad",
  "files": [
    "build/status/rtl/check_arm.sv",
    "build/status/rtl/sync_2ff.sv",
    "build/status/rtl/reset_sync.sv",
    "build/status/rtl/clock_gate.sv",
    "build/status/rtl/sram_256x64.sv",
    "build/status/rtl/sram_256x128.sv",
    "build/status/rtl/tile_clock_control.sv",
    "build/status/rtl/tile_ring_node.sv",
    "build/status/rtl/tile_loader.sv",
    "build/status/rtl/tile_fetch.sv",
    "build/status/rtl/tile_crossbar.sv",
    "build/status/rtl/tile_multiplier.sv",
    "build/status/rtl/tile_adder_tree.sv",
    "build/status/rtl/dpe_tile.sv",
    "build/status/rtl/quad_reset.sv",
    "build/status/rtl/quad_stream_buffer.sv",
    "build/status/rtl/quad_broadcast.sv",
    "build/status/rtl/quad_load_steer.sv",
    "build/status/rtl/quad_normalize.sv",
    "build/status/rtl/quad_result_merge.sv",
    "build/status/rtl/quad_ring_node.sv",
    "build/status/rtl/dpe_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "top": "dpe_quad_tb",
    "files": [
      "build/status/model/dpe_model_pkg.sv",
      "build/status/tb/dpe_quad_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=packing",
      "+test=load_stream",
      "+test=core_reset",
      "+test=ring",
      "+test=ring_reset",
      "+test=isolated",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset_limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/status/model/dpe_model_pkg.sv",
  "macros": [
    {
      "name": "dpe_tile"
    },
    {
      "name": "fakeram_256x64",
      "model": "build/status/model/fakeram_256x64.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "build/status/model/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpe_quad/setup.tcl",
    "sdc": [
      "constraints/dpe_quad.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sparse and Irregular Matrix Multiplication Accelerator Design",
      "Faster SpMV through Precision Conversion at Memory Access"
    ]
  }
}
