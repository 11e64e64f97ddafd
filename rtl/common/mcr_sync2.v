// ============================================================================
// mcr_sync2.v        Two-flop synchroniser
// ============================================================================

module mcr_sync2 #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    localparam [WIDTH-1:0] RESET_BITS = RESET_VALUE;

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1 <= RESET_BITS;
            stage2 <= RESET_BITS;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
