rtl/common/mcr_clock_gate.v
rtl/common/mcr_sync2.v
rtl/common/mcr_crc16.v
rtl/common/mcr_secded_encode.v
rtl/common/mcr_secded_decode.v
rtl/tile/mcr_link_input.v
rtl/tile/mcr_buffer_control.v
rtl/tile/mcr_flit_buffer.v
rtl/tile/mcr_route_table.v
rtl/tile/mcr_split_engine.v
rtl/tile/mcr_request_register.v
rtl/tile/mcr_header_rewrite.v
rtl/tile/mcr_branch_queue.v
rtl/tile/mcr_output_stage.v
rtl/tile/mcr_register_file.v
rtl/tile/mcr_ring_node.v
rtl/tile/mcr_column_output.v
rtl/tile/mcr_column_store.v
rtl/tile/mcr_tile.v
rtl/top/mcr_reset_distribution.v
rtl/top/mcr_ring_frame_receiver.v
rtl/top/mcr_ring_frame_sender.v
rtl/top/mcr_ring_slot.v
rtl/top/mcr_ring_agent.v
rtl/top/mcr_grant_stage.v
rtl/top/mcr_route_queue.v
rtl/top/mcr_merge_stage.v
rtl/top/mcr_column_buffer.v
rtl/top/mcr_column_slice.v
rtl/top/mcr_switch.v
rtl/top/brezice_mcr.v
