// ============================================================================
// mcr_register_file.v   Tile registers and the core side of the handshake
// ============================================================================

module mcr_register_file (
    input        clk,
    input        rst_n,

    input        ring_request,
    input        ring_write,
    input  [7:0] ring_address,
    input  [7:0] ring_write_data,
    output       core_ack,
    output [7:0] core_read_data,

    output       route_write_enable,
    output [6:0] route_write_index,
    output [5:0] route_write_port,
    output [6:0] route_read_index,
    input  [5:0] route_read_port,

    input        crc_error,
    input        format_error,
    input        header_corrected,
    input        payload_corrected,
    input        header_uncorrectable,
    input        payload_uncorrectable,
    input        inject_applied,

    output       inject_single,
    output       inject_double,
    output [7:0] inject_bit_a,
    output [7:0] inject_bit_b
);

    localparam [7:0] CRC_ERRORS       = 8'h80;
    localparam [7:0] FORMAT_ERRORS    = 8'h81;
    localparam [7:0] CORRECTED_ERRORS = 8'h82;
    localparam [7:0] UNCORRECTABLE    = 8'h83;
    localparam [7:0] INJECT_CONTROL   = 8'h84;
    localparam [7:0] INJECT_BIT_A     = 8'h85;
    localparam [7:0] INJECT_BIT_B     = 8'h86;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // The ring node holds address, data and direction stable while its
    // request is high, so they are used directly once the request is seen.
    wire request_sync;

    mcr_sync2 u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_request),
        .q     (request_sync)
    );

    reg ack_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else begin
            ack_q <= request_sync;
        end
    end

    assign core_ack = ack_q;

    wire access = request_sync & ~ack_q;
    wire write  = access & ring_write;

    // ------------------------------------------------------------------------
    // Route table port
    // ------------------------------------------------------------------------

    assign route_write_enable = write & ~ring_address[7];
    assign route_write_index  = ring_address[6:0];
    assign route_write_port   = ring_write_data[5:0];
    assign route_read_index   = ring_address[6:0];

    // ------------------------------------------------------------------------
    // Error counters, saturating at 255 and cleared by a write
    // ------------------------------------------------------------------------

    // Events are registered first, because they come from the ends of the
    // decoders
    reg [5:0] event_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_q <= 6'd0;
        end else begin
            event_q <= {payload_uncorrectable, header_uncorrectable, payload_corrected, header_corrected, format_error, crc_error};
        end
    end

    reg [7:0] crc_count;
    reg [7:0] format_count;
    reg [7:0] corrected_count;
    reg [7:0] uncorrectable_count;

    wire [8:0] crc_sum           = {1'b0, crc_count} + {8'd0, event_q[0]};
    wire [8:0] format_sum        = {1'b0, format_count} + {8'd0, event_q[1]};
    wire [8:0] corrected_sum     = {1'b0, corrected_count} + {8'd0, event_q[2]} + {8'd0, event_q[3]};
    wire [8:0] uncorrectable_sum = {1'b0, uncorrectable_count} + {8'd0, event_q[4]} + {8'd0, event_q[5]};

    always @(posedge clk) begin
        if (!rst_n) begin
            crc_count           <= 8'd0;
            format_count        <= 8'd0;
            corrected_count     <= 8'd0;
            uncorrectable_count <= 8'd0;
        end else begin
            if (write && (ring_address == CRC_ERRORS)) begin
                crc_count <= 8'd0;
            end else begin
                crc_count <= crc_sum[8] ? 8'hFF : crc_sum[7:0];
            end

            if (write && (ring_address == FORMAT_ERRORS)) begin
                format_count <= 8'd0;
            end else begin
                format_count <= format_sum[8] ? 8'hFF : format_sum[7:0];
            end

            if (write && (ring_address == CORRECTED_ERRORS)) begin
                corrected_count <= 8'd0;
            end else begin
                corrected_count <= corrected_sum[8] ? 8'hFF : corrected_sum[7:0];
            end

            if (write && (ring_address == UNCORRECTABLE)) begin
                uncorrectable_count <= 8'd0;
            end else begin
                uncorrectable_count <= uncorrectable_sum[8] ? 8'hFF : uncorrectable_sum[7:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Error injection
    // ------------------------------------------------------------------------

    reg [1:0] inject_armed;
    reg [7:0] bit_a;
    reg [7:0] bit_b;

    always @(posedge clk) begin
        if (!rst_n) begin
            inject_armed <= 2'd0;
            bit_a        <= 8'd0;
            bit_b        <= 8'd0;
        end else begin
            if (write && (ring_address == INJECT_CONTROL)) begin
                inject_armed <= ring_write_data[1:0];
            end else if (inject_applied) begin
                inject_armed <= 2'd0;
            end

            if (write && (ring_address == INJECT_BIT_A)) begin
                bit_a <= ring_write_data;
            end

            if (write && (ring_address == INJECT_BIT_B)) begin
                bit_b <= ring_write_data;
            end
        end
    end

    assign inject_double = inject_armed[1];
    assign inject_single = inject_armed[0] & ~inject_armed[1];
    assign inject_bit_a  = bit_a;
    assign inject_bit_b  = bit_b;

    // ------------------------------------------------------------------------
    // Value after the access
    // ------------------------------------------------------------------------

    reg [7:0] value;

    always @(*) begin
        if (!ring_address[7]) begin
            value = ring_write ? {2'b00, ring_write_data[5:0]} : {2'b00, route_read_port};
        end else begin
            case (ring_address)
                CRC_ERRORS:       value = ring_write ? 8'd0 : crc_count;
                FORMAT_ERRORS:    value = ring_write ? 8'd0 : format_count;
                CORRECTED_ERRORS: value = ring_write ? 8'd0 : corrected_count;
                UNCORRECTABLE:    value = ring_write ? 8'd0 : uncorrectable_count;
                INJECT_CONTROL:   value = ring_write ? {6'd0, ring_write_data[1:0]} : {6'd0, inject_armed};
                INJECT_BIT_A:     value = ring_write ? ring_write_data : bit_a;
                INJECT_BIT_B:     value = ring_write ? ring_write_data : bit_b;
                default:          value = 8'd0;
            endcase
        end
    end

    reg [7:0] read_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_data_q <= 8'd0;
        end else if (access) begin
            read_data_q <= value;
        end
    end

    assign core_read_data = read_data_q;

endmodule
