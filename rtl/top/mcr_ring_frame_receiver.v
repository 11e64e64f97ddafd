// ============================================================================
// mcr_ring_frame_receiver.v    Three-byte ring frame assembly
// ============================================================================

module mcr_ring_frame_receiver (
    input         ring_clk,
    input         ring_rst_n,
    input         scan_en,
    input         in_valid,
    input  [7:0]  in_data,
    output        frame_done,
    output [15:0] frame_head
);

    // A frame cut short by a cycle with valid low is discarded.
    reg [1:0] count;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            count <= 2'd0;
        end else if (!in_valid | (count == 2'd2)) begin
            count <= 2'd0;
        end else begin
            count <= count + 2'd1;
        end
    end

    assign frame_done = in_valid & (count == 2'd2);

    // first two bytes
    wire       head_enable = in_valid & (count != 2'd2);
    wire       head_clk;
    reg [15:0] head;

    mcr_clock_gate u_head_gate (
        .clk       (ring_clk),
        .enable    (head_enable),
        .rst_n     (ring_rst_n),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk) begin
        if (!ring_rst_n) begin
            head <= 16'd0;
        end else if (count == 2'd0) begin
            head[15:8] <= in_data;
        end else begin
            head[7:0] <= in_data;
        end
    end

    assign frame_head = head;

endmodule
