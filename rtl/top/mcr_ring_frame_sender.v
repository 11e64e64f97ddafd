// ============================================================================
// mcr_ring_frame_sender.v    Three-byte ring frame output
// ============================================================================

module mcr_ring_frame_sender (
    input         ring_clk,
    input         ring_rst_n,
    input         scan_en,
    input         load,
    input  [23:0] frame,
    output        idle,
    output        out_valid,
    output [7:0]  out_data
);

    // Count 1 to 3 covers the three bytes and the idle cycle after them.
    reg [1:0]  count;
    reg        valid;
    reg [7:0]  data;

    assign idle = (count == 2'd0);

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            count <= 2'd0;
            valid <= 1'b0;
        end else if (load) begin
            count <= 2'd1;
            valid <= 1'b1;
        end else if (count == 2'd3) begin
            count <= 2'd0;
            valid <= 1'b0;
        end else if (count != 2'd0) begin
            count <= count + 2'd1;
        end
    end

    // remaining bytes
    wire       rest_clk;
    reg [15:0] rest;

    mcr_clock_gate u_rest_gate (
        .clk       (ring_clk),
        .enable    (load),
        .rst_n     (ring_rst_n),
        .scan_en   (scan_en),
        .gated_clk (rest_clk)
    );

    always @(posedge rest_clk) begin
        if (!ring_rst_n) begin
            rest <= 16'd0;
        end else begin
            rest <= frame[15:0];
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            data <= 8'd0;
        end else if (load) begin
            data <= frame[23:16];
        end else if (count == 2'd1) begin
            data <= rest[15:8];
        end else if (count == 2'd2) begin
            data <= rest[7:0];
        end else begin
            data <= 8'd0;
        end
    end

    assign out_valid = valid;
    assign out_data  = data;

endmodule
