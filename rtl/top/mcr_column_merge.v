// ============================================================================
// mcr_column_merge.v    Column input from the eight switch input registers
// ============================================================================

module mcr_column_merge #(
    parameter FLIT_WIDTH = 131
) (
    input  [7:0]              switch_valid,
    input  [8*FLIT_WIDTH-1:0] switch_flit,
    output                    column_valid,
    output [FLIT_WIDTH-1:0]   column_flit
);

    // At most one tile sends to this column in a cycle, so the column input
    // is the OR of the tiles' flits, each gated by its target bit.
    reg [FLIT_WIDTH-1:0] merged;

    integer s;

    always @(*) begin
        merged = {FLIT_WIDTH{1'b0}};
        for (s = 0; s < 8; s = s + 1) begin
            merged = merged | ({FLIT_WIDTH{switch_valid[s]}} & switch_flit[FLIT_WIDTH*s+:FLIT_WIDTH]);
        end
    end

    assign column_flit  = merged;
    assign column_valid = (switch_valid != 8'd0);

endmodule
