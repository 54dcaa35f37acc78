{
  "top": "dpe_tile",
  "files": [
    "rtl/check_arm.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/tile_clock_control.sv",
    "rtl/tile_ring_node.sv",
    "rtl/tile_loader.sv",
    "rtl/tile_fetch.sv",
    "rtl/tile_crossbar.sv",
    "rtl/tile_multiplier.sv",
    "rtl/tile_adder_tree.sv",
    "rtl/dpe_tile.sv"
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
    "top": "dpe_quad_tb",
    "instance": "dut.u_tile_sw",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/quad_reset.sv",
      "rtl/quad_stream_buffer.sv",
      "rtl/quad_broadcast.sv",
      "rtl/quad_load_steer.sv",
      "rtl/quad_normalize.sv",
      "rtl/quad_result_merge.sv",
      "rtl/quad_ring_node.sv",
      "rtl/dpe_quad.sv",
      "model/dpe_model_pkg.sv",
      "tb/dpe_quad_tb.sv"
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
  "model": "model/dpe_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "model/fakeram_256x64.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "model/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpe_tile/setup.tcl",
    "sdc": [
      "constraints/dpe_tile.func.sdc"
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
