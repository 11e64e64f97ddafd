// ============================================================================
// mcr_ring_agent.v    Register ring agent and its own registers
// ============================================================================

module mcr_ring_agent (
    input        ring_clk,
    input        ring_rst_n,
    input        scan_en,

    // block ring pins
    input        ring_in_valid,
    input  [7:0] ring_in_data,
    output       ring_out_valid,
    output [7:0] ring_out_data,

    // tile chain
    output       chain_out_valid,
    output [7:0] chain_out_data,
    input        chain_in_valid,
    input  [7:0] chain_in_data,

    // core-domain flags
    input  [7:0] credit_overflow,
    input  [7:0] request_error
);

    localparam [7:0] IDENTIFIER    = 8'h4D;
    localparam [1:0] STATUS_DONE   = 2'd0;
    localparam [1:0] STATUS_BUSY   = 2'd2;
    localparam [1:0] STATUS_ERROR  = 2'd3;
    localparam [3:0] NODE_AGENT    = 4'd0;

    // -----------------------------------------------------------------------
    // Pin input register
    // -----------------------------------------------------------------------

    reg       pin_valid;
    reg [7:0] pin_data;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            pin_valid <= 1'b0;
            pin_data  <= 8'd0;
        end else begin
            pin_valid <= ring_in_valid;
            pin_data  <= ring_in_data;
        end
    end

    // -----------------------------------------------------------------------
    // Frame assembly, block pins and chain return
    // -----------------------------------------------------------------------

    wire        command_done;
    wire [15:0] command_head;
    wire        chain_done;
    wire [15:0] chain_head;

    mcr_ring_frame_receiver u_pin_receiver (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .in_valid   (pin_valid),
        .in_data    (pin_data),
        .frame_done (command_done),
        .frame_head (command_head)
    );

    mcr_ring_frame_receiver u_chain_receiver (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .in_valid   (chain_in_valid),
        .in_data    (chain_in_data),
        .frame_done (chain_done),
        .frame_head (chain_head)
    );

    wire       command_is_command = command_done & ~command_head[15];
    wire       command_sequence   = command_head[14];
    wire       command_write      = command_head[13];
    wire [4:0] command_hop        = command_head[12:8];
    wire [7:0] command_address    = command_head[7:0];
    wire [7:0] command_data       = pin_data;

    wire       response_is_response = chain_done & chain_head[15];
    wire       response_sequence    = chain_head[14];
    wire [1:0] response_status      = chain_head[13:12];
    wire [7:0] response_address     = chain_head[7:0];
    wire [7:0] response_data        = chain_in_data;

    // -----------------------------------------------------------------------
    // Outstanding command
    // -----------------------------------------------------------------------

    reg       outstanding;
    reg       outstanding_sequence;
    reg [3:0] outstanding_hop;
    reg [7:0] outstanding_address;
    reg [7:0] timer;

    wire chain_idle;
    wire agent_busy = outstanding | ~chain_idle;

    wire command_busy    = command_is_command & agent_busy;
    wire command_local   = command_is_command & ~agent_busy & (command_hop == 5'd0);
    wire command_no_node = command_is_command & ~agent_busy & (command_hop > 5'd8);
    wire command_forward = command_is_command & ~agent_busy & (command_hop != 5'd0) & (command_hop <= 5'd8);

    wire response_match = response_is_response & outstanding & (response_sequence == outstanding_sequence);
    wire time_out       = outstanding & ~response_match & (timer == 8'hFF);

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            outstanding <= 1'b0;
        end else if (command_forward) begin
            outstanding <= 1'b1;
        end else if (response_match | time_out) begin
            outstanding <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            timer <= 8'd0;
        end else if (command_forward) begin
            timer <= 8'd0;
        end else if (outstanding) begin
            timer <= timer + 8'd1;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            outstanding_sequence <= 1'b0;
            outstanding_hop      <= 4'd0;
            outstanding_address  <= 8'd0;
        end else if (command_forward) begin
            outstanding_sequence <= command_sequence;
            outstanding_hop      <= command_hop[3:0];
            outstanding_address  <= command_address;
        end
    end

    // -----------------------------------------------------------------------
    // Agent registers
    // -----------------------------------------------------------------------

    wire [15:0] flags_sync;

    mcr_sync2 #(
        .WIDTH       (16),
        .RESET_VALUE (0)
    ) u_flag_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     ({request_error, credit_overflow}),
        .q     (flags_sync)
    );

    reg  [7:0] time_outs;

    wire clear_time_outs = command_local & command_write & (command_address == 8'h03);

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            time_outs <= 8'd0;
        end else if (clear_time_outs) begin
            time_outs <= 8'd0;
        end else if (time_out & (time_outs != 8'hFF)) begin
            time_outs <= time_outs + 8'd1;
        end
    end

    // Value after the access, so a write to the time-out count reads 0.
    reg [7:0] local_value;

    always @(*) begin
        case (command_address)
            8'h00:   local_value = IDENTIFIER;
            8'h01:   local_value = flags_sync[7:0];
            8'h02:   local_value = flags_sync[15:8];
            8'h03:   local_value = command_write ? 8'd0 : time_outs;
            default: local_value = 8'd0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Response slots
    // -----------------------------------------------------------------------

    // The chain slot holds the response of the outstanding command or its
    // time-out and is sent first. The local queue holds the answers that
    // the agent makes at once. Commands arrive no faster than responses
    // leave, but the chain response takes one turn and a phase offset
    // between the two streams can hold one more answer, so the local queue
    // needs two entries.
    wire [23:0] local_frame;
    wire [23:0] chain_frame;

    assign local_frame[23:16] = {1'b1, command_sequence, command_local ? STATUS_DONE : command_busy ? STATUS_BUSY : STATUS_ERROR, NODE_AGENT};
    assign local_frame[15:8]  = command_address;
    assign local_frame[7:0]   = command_local ? local_value : 8'd0;

    assign chain_frame[23:16] = time_out ? {1'b1, outstanding_sequence, STATUS_ERROR, NODE_AGENT} : {1'b1, outstanding_sequence, response_status, outstanding_hop};
    assign chain_frame[15:8]  = time_out ? outstanding_address : response_address;
    assign chain_frame[7:0]   = time_out ? 8'd0 : response_data;

    wire local_push = command_busy | command_local | command_no_node;
    wire chain_push = response_match | time_out;

    reg  [1:0]  local_count;
    reg         local_write;
    reg         local_read;
    reg         chain_full;
    wire [23:0] local_entry_0;
    wire [23:0] local_entry_1;
    wire [23:0] chain_slot;

    wire sender_idle;
    wire send_chain = sender_idle & chain_full;
    wire send_local = sender_idle & ~chain_full & (local_count != 2'd0);

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            local_count <= 2'd0;
            local_write <= 1'b0;
            local_read  <= 1'b0;
        end else begin
            local_count <= local_count + {1'b0, local_push} - {1'b0, send_local};
            local_write <= local_write ^ local_push;
            local_read  <= local_read ^ send_local;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            chain_full <= 1'b0;
        end else if (chain_push) begin
            chain_full <= 1'b1;
        end else if (send_chain) begin
            chain_full <= 1'b0;
        end
    end

    mcr_ring_slot u_local_slot_0 (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .load       (local_push & ~local_write),
        .d          (local_frame),
        .q          (local_entry_0)
    );

    mcr_ring_slot u_local_slot_1 (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .load       (local_push & local_write),
        .d          (local_frame),
        .q          (local_entry_1)
    );

    mcr_ring_slot u_chain_slot (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .load       (chain_push),
        .d          (chain_frame),
        .q          (chain_slot)
    );

    wire [23:0] local_slot = local_read ? local_entry_1 : local_entry_0;

    // -----------------------------------------------------------------------
    // Frame senders, block pins and tile chain
    // -----------------------------------------------------------------------

    mcr_ring_frame_sender u_pin_sender (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .load       (send_chain | send_local),
        .frame      (send_chain ? chain_slot : local_slot),
        .idle       (sender_idle),
        .out_valid  (ring_out_valid),
        .out_data   (ring_out_data)
    );

    // A command is forwarded with its hop count lowered by one, so the tile
    // that it addresses sees hop count 0.
    wire [4:0]  forward_hop   = command_hop - 5'd1;
    wire [23:0] forward_frame = {1'b0, command_sequence, command_write, forward_hop, command_address, command_data};

    mcr_ring_frame_sender u_chain_sender (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .load       (command_forward),
        .frame      (forward_frame),
        .idle       (chain_idle),
        .out_valid  (chain_out_valid),
        .out_data   (chain_out_data)
    );

endmodule
