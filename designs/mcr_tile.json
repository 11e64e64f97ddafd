{
  "top": "mcr_tile",
  "files": [
    "rtl/common/mcr_clock_gate.v",
    "rtl/common/mcr_sync2.v",
    "rtl/common/mcr_crc16.v",
    "rtl/common/mcr_secded_encode.v",
    "rtl/common/mcr_secded_decode.v",
    "rtl/tile/mcr_link_input.v",
    "rtl/tile/mcr_buffer_control.v",
    "rtl/tile/mcr_flit_buffer.v",
    "rtl/tile/mcr_route_table.v",
    "rtl/tile/mcr_split_engine.v",
    "rtl/tile/mcr_request_register.v",
    "rtl/tile/mcr_header_rewrite.v",
    "rtl/tile/mcr_branch_queue.v",
    "rtl/tile/mcr_output_stage.v",
    "rtl/tile/mcr_register_file.v",
    "rtl/tile/mcr_ring_node.v",
    "rtl/tile/mcr_column_output.v",
    "rtl/tile/mcr_column_store.v",
    "rtl/tile/mcr_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "mcr_tile_tb",
    "files": [
      "model/mcr_model_pkg.sv",
      "tb/tile/mcr_tile_ring_agent.sv",
      "tb/tile/mcr_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus +seed=1",
      "+test=latency +seed=1",
      "+test=broadcast +seed=1",
      "+test=traffic +seed=1",
      "+test=short +seed=1",
      "+test=errors +seed=1",
      "+test=ring +seed=1",
      "+test=ring_stream +seed=1",
      "+test=escape +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=1",
      "+test=reset_both +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcr_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/mcr_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flit_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}