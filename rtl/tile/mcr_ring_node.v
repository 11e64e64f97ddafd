// ============================================================================
// mcr_ring_node.v    Register ring node and ring side of the handshake
// ============================================================================

module mcr_ring_node (
    input        ring_clk,
    input        ring_rst_n,
    input        ring_pin_rst_n,

    input        ring_in_valid,
    input  [7:0] ring_in_data,
    output       ring_out_valid,
    output [7:0] ring_out_data,

    output       ring_request,
    output       ring_write,
    output [7:0] ring_address,
    output [7:0] ring_write_data,
    input        core_ack,
    input  [7:0] core_read_data,
    input        core_running
);

    // Node field of every response. A tile cannot know its place in the
    // chain, so the field is 0.
    localparam [3:0] NODE = 4'd0;

    localparam [1:0] STATUS_DONE      = 2'd0;
    localparam [1:0] STATUS_NOT_READY = 2'd1;
    localparam [1:0] STATUS_BUSY      = 2'd2;

    localparam [1:0] HANDSHAKE_IDLE    = 2'd0;
    localparam [1:0] HANDSHAKE_REQUEST = 2'd1;
    localparam [1:0] HANDSHAKE_RELEASE = 2'd2;

    localparam [1:0] OUTPUT_DIRECT  = 2'd0;
    localparam [1:0] OUTPUT_SENDING = 2'd1;
    localparam [1:0] OUTPUT_DELAYED = 2'd2;

    // ------------------------------------------------------------------------
    // Crossings from the core domain
    // ------------------------------------------------------------------------

    wire ack_sync;
    wire core_running_sync;

    mcr_sync2 u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_ack),
        .q     (ack_sync)
    );

    mcr_sync2 u_running_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_running),
        .q     (core_running_sync)
    );

    // ------------------------------------------------------------------------
    // Input register and frame decode
    // ------------------------------------------------------------------------

    reg       in_valid_q;
    reg [7:0] in_data_q;
    reg [1:0] byte_count;
    reg       frame_mine;
    reg       frame_sequence;
    reg       frame_write;
    reg [7:0] frame_address;

    wire first_byte   = in_valid_q & (byte_count == 2'd0);
    wire command_byte = first_byte & ~in_data_q[7];
    wire mine_first   = command_byte & (in_data_q[4:0] == 5'd0);
    wire mine         = mine_first | (in_valid_q & (byte_count != 2'd0) & frame_mine);
    wire command_end  = in_valid_q & (byte_count == 2'd2) & frame_mine;

    // The input register runs on the reset pin itself, one cycle ahead of the
    // rest of the node, so a byte in the first cycle after the pin rises is
    // still taken.
    always @(posedge ring_clk) begin
        if (!ring_pin_rst_n) begin
            in_valid_q <= 1'b0;
            in_data_q  <= 8'd0;
        end else begin
            in_valid_q <= ring_in_valid;
            in_data_q  <= ring_in_data;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            byte_count     <= 2'd0;
            frame_mine     <= 1'b0;
            frame_sequence <= 1'b0;
            frame_write    <= 1'b0;
            frame_address  <= 8'd0;
        end else begin
            if (!in_valid_q) begin
                byte_count <= 2'd0;
            end else if (byte_count != 2'd3) begin
                byte_count <= byte_count + 2'd1;
            end

            if (first_byte) begin
                frame_mine     <= mine_first;
                frame_sequence <= in_data_q[6];
                frame_write    <= in_data_q[5];
            end

            if (in_valid_q && (byte_count == 2'd1)) begin
                frame_address <= in_data_q;
            end
        end
    end

    // Passed stream: a frame for this node is taken off, and the hop count of
    // any other command is lowered by one
    wire       stream_valid = in_valid_q & ~mine;
    wire [7:0] stream_data  = command_byte ? {in_data_q[7:5], in_data_q[4:0] - 5'd1} : in_data_q;

    // ------------------------------------------------------------------------
    // Handshake with the register file
    // ------------------------------------------------------------------------

    reg [1:0] handshake;
    reg       request_q;
    reg       write_q;
    reg [7:0] address_q;
    reg [7:0] write_data_q;
    reg       sequence_q;
    reg       abort_q;
    reg [7:0] result_q;

    reg       response_valid;
    reg [7:0] response_first;
    reg [7:0] response_address;
    reg [7:0] response_value;

    wire response_taken;

    reg       spare_valid;
    reg [7:0] spare_first;
    reg [7:0] spare_address;
    reg [7:0] spare_value;

    // Two response slots, so that an immediate answer to a command that
    // arrives while a finished response still waits for a gap is kept.
    wire slot_free   = ~spare_valid | response_taken;
    wire immediate   = command_end & (~core_running_sync | (handshake != HANDSHAKE_IDLE));
    wire [1:0] immediate_status = core_running_sync ? STATUS_BUSY : STATUS_NOT_READY;
    wire begin_access = command_end & core_running_sync & (handshake == HANDSHAKE_IDLE);
    wire finish_load  = (handshake == HANDSHAKE_RELEASE) & ~ack_sync & ~immediate & slot_free;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            handshake    <= HANDSHAKE_IDLE;
            request_q    <= 1'b0;
            write_q      <= 1'b0;
            address_q    <= 8'd0;
            write_data_q <= 8'd0;
            sequence_q   <= 1'b0;
            abort_q      <= 1'b0;
            result_q     <= 8'd0;
        end else begin
            case (handshake)
                HANDSHAKE_IDLE: begin
                    if (begin_access) begin
                        handshake    <= HANDSHAKE_REQUEST;
                        request_q    <= 1'b1;
                        write_q      <= frame_write;
                        address_q    <= frame_address;
                        write_data_q <= in_data_q;
                        sequence_q   <= frame_sequence;
                        abort_q      <= 1'b0;
                    end
                end
                HANDSHAKE_REQUEST: begin
                    if (!core_running_sync) begin
                        handshake <= HANDSHAKE_RELEASE;
                        request_q <= 1'b0;
                        abort_q   <= 1'b1;
                    end else if (ack_sync) begin
                        handshake <= HANDSHAKE_RELEASE;
                        request_q <= 1'b0;
                        result_q  <= core_read_data;
                    end
                end
                HANDSHAKE_RELEASE: begin
                    if (!core_running_sync) begin
                        abort_q <= 1'b1;
                    end
                    if (finish_load) begin
                        handshake <= HANDSHAKE_IDLE;
                    end
                end
                default: begin
                    handshake <= HANDSHAKE_IDLE;
                    request_q <= 1'b0;
                end
            endcase
        end
    end

    assign ring_request    = request_q;
    assign ring_write      = write_q;
    assign ring_address    = address_q;
    assign ring_write_data = write_data_q;

    // Response frames waiting to be sent, the older one in the first slot
    wire abort_now = abort_q | ~core_running_sync;

    wire       load_valid   = (immediate & slot_free) | finish_load;
    wire [7:0] load_first   = immediate ? {1'b1, frame_sequence, immediate_status, NODE}
                                        : {1'b1, sequence_q, abort_now ? STATUS_NOT_READY : STATUS_DONE, NODE};
    wire [7:0] load_address = immediate ? frame_address : address_q;
    wire [7:0] load_value   = (immediate | abort_now) ? 8'd0 : result_q;

    wire first_from_spare = response_taken & spare_valid;
    wire first_from_load  = load_valid & (~response_valid | (response_taken & ~spare_valid));
    wire spare_from_load  = load_valid & ~first_from_load;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            response_valid   <= 1'b0;
            response_first   <= 8'd0;
            response_address <= 8'd0;
            response_value   <= 8'd0;
        end else if (first_from_spare) begin
            response_first   <= spare_first;
            response_address <= spare_address;
            response_value   <= spare_value;
        end else if (first_from_load) begin
            response_valid   <= 1'b1;
            response_first   <= load_first;
            response_address <= load_address;
            response_value   <= load_value;
        end else if (response_taken) begin
            response_valid   <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            spare_valid   <= 1'b0;
            spare_first   <= 8'd0;
            spare_address <= 8'd0;
            spare_value   <= 8'd0;
        end else if (spare_from_load) begin
            spare_valid   <= 1'b1;
            spare_first   <= load_first;
            spare_address <= load_address;
            spare_value   <= load_value;
        end else if (first_from_spare) begin
            spare_valid   <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Output: passed frames and this node's responses
    // ------------------------------------------------------------------------

    // A response is sent into a gap of the passed stream. Bytes that arrive
    // meanwhile go through a four-cycle delay line, which is left again at
    // the next gap of four idle cycles.
    reg [1:0] output_mode;
    reg [1:0] send_count;
    reg [8:0] delay_0;
    reg [8:0] delay_1;
    reg [8:0] delay_2;
    reg [8:0] delay_3;
    reg       out_valid_q;
    reg [7:0] out_data_q;

    wire send_start  = (output_mode == OUTPUT_DIRECT) & response_valid & ~out_valid_q & ~stream_valid;
    wire delay_empty = ~delay_0[8] & ~delay_1[8] & ~delay_2[8] & ~delay_3[8] & ~out_valid_q;

    assign response_taken = (output_mode == OUTPUT_SENDING) & (send_count == 2'd2);

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            output_mode <= OUTPUT_DIRECT;
            send_count  <= 2'd0;
            delay_0     <= 9'd0;
            delay_1     <= 9'd0;
            delay_2     <= 9'd0;
            delay_3     <= 9'd0;
            out_valid_q <= 1'b0;
            out_data_q  <= 8'd0;
        end else begin
            delay_0 <= {stream_valid, stream_data};
            delay_1 <= delay_0;
            delay_2 <= delay_1;
            delay_3 <= delay_2;

            case (output_mode)
                OUTPUT_DIRECT: begin
                    if (send_start) begin
                        output_mode <= OUTPUT_SENDING;
                        send_count  <= 2'd1;
                        out_valid_q <= 1'b1;
                        out_data_q  <= response_first;
                    end else begin
                        out_valid_q <= stream_valid;
                        out_data_q  <= stream_data;
                    end
                end
                OUTPUT_SENDING: begin
                    send_count <= send_count + 2'd1;
                    if (send_count == 2'd1) begin
                        out_valid_q <= 1'b1;
                        out_data_q  <= response_address;
                    end else if (send_count == 2'd2) begin
                        out_valid_q <= 1'b1;
                        out_data_q  <= response_value;
                    end else begin
                        output_mode <= OUTPUT_DELAYED;
                        out_valid_q <= 1'b0;
                        out_data_q  <= 8'd0;
                    end
                end
                default: begin
                    if (delay_empty) begin
                        output_mode <= OUTPUT_DIRECT;
                        out_valid_q <= stream_valid;
                        out_data_q  <= stream_data;
                    end else begin
                        out_valid_q <= delay_3[8];
                        out_data_q  <= delay_3[7:0];
                    end
                end
            endcase
        end
    end

    assign ring_out_valid = out_valid_q;
    assign ring_out_data  = out_data_q;

endmodule
