{
  "top": "brezice_mcr",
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
    "rtl/tile/mcr_tile.v",
    "rtl/top/mcr_reset_distribution.v",
    "rtl/top/mcr_ring_frame_receiver.v",
    "rtl/top/mcr_ring_frame_sender.v",
    "rtl/top/mcr_ring_slot.v",
    "rtl/top/mcr_ring_agent.v",
    "rtl/top/mcr_grant_stage.v",
    "rtl/top/mcr_route_queue.v",
    "rtl/top/mcr_merge_stage.v",
    "rtl/top/mcr_column_buffer.v",
    "rtl/top/mcr_column_slice.v",
    "rtl/top/mcr_switch.v",
    "rtl/top/brezice_mcr.v"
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
    "top": "brezice_mcr_tb",
    "files": [
      "model/mcr_model_pkg.sv",
      "tb/block/brezice_mcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus +seed=1",
      "+test=offsets +seed=12",
      "+test=contention +seed=3",
      "+test=backpressure +seed=4",
      "+test=starved +seed=5",
      "+test=mixed +seed=6",
      "+test=ring +seed=7",
      "+test=reset_core +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_ring +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_both +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=protocol +seed=11",
      "+test=start_state +seed=330 +verilator+rand+reset+2 +verilator+seed+330"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcr_model_pkg.sv",
  "macros": [
    "mcr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/block/config.mk",
    "sdc": [
      "constraints/brezice_mcr_func.sdc"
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