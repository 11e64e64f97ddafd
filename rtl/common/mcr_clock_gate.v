// ============================================================================
// mcr_clock_gate.v   Clock gate wrapper around the kit's ICG cell
// ============================================================================

module mcr_clock_gate (
    input  clk,
    input  enable,
    input  rst_n,
    input  scan_en,
    output gated_clk
);

    // The gate is held open during reset so that every register behind it
    // takes its synchronous reset value.
    wire enable_or_reset = enable | ~rst_n;

    ICGx1_ASAP7_75t_L u_icg (
        .ENA  (enable_or_reset),
        .SE   (scan_en),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
