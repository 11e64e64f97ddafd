// ============================================================================
// mcr_ring_slot.v    Held three-byte ring frame
// ============================================================================

module mcr_ring_slot (
    input         ring_clk,
    input         ring_rst_n,
    input         scan_en,
    input         load,
    input  [23:0] d,
    output [23:0] q
);

    wire       slot_clk;
    reg [23:0] frame;

    mcr_clock_gate u_gate (
        .clk       (ring_clk),
        .enable    (load),
        .rst_n     (ring_rst_n),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
    );

    always @(posedge slot_clk) begin
        if (!ring_rst_n) begin
            frame <= 24'd0;
        end else begin
            frame <= d;
        end
    end

    assign q = frame;

endmodule
