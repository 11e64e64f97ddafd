// ============================================================================
// mcr_reset_distribution.v    Reset synchroniser and equal-depth fan-out
// ============================================================================

module mcr_reset_distribution #(
    parameter TILE_DEPTH = 2,
    parameter TILE_COUNT = 8,
    parameter TOP_COUNT  = 1
) (
    input                   clk,
    input                   reset_pin_n,
    output [TILE_COUNT-1:0] tile_rst_n,
    output [TOP_COUNT-1:0]  top_rst_n
);

    wire reset_sync_n;

    // The synchroniser runs without a reset of its own because its input
    // is the raw reset pin.
    mcr_sync2 #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (reset_pin_n),
        .q     (reset_sync_n)
    );

    // One chain per destination, placed along its route. The chains carry
    // the reset itself and have no reset input. A tile registers its reset
    // pins once more inside, so the top's own chains are one stage longer
    // and every destination leaves reset at the same edge.
    reg [TILE_COUNT-1:0] tile_stage [0:TILE_DEPTH-1];
    reg [TOP_COUNT-1:0]  top_stage  [0:TILE_DEPTH];

    genvar k;

    always @(posedge clk) begin
        tile_stage[0] <= {TILE_COUNT{reset_sync_n}};
        top_stage[0]  <= {TOP_COUNT{reset_sync_n}};
    end

    generate
        for (k = 1; k <= TILE_DEPTH; k = k + 1) begin : g_stage
            always @(posedge clk) begin
                top_stage[k] <= top_stage[k-1];
            end

            if (k < TILE_DEPTH) begin : g_tile
                always @(posedge clk) begin
                    tile_stage[k] <= tile_stage[k-1];
                end
            end
        end
    endgenerate

    assign tile_rst_n = tile_stage[TILE_DEPTH-1];
    assign top_rst_n  = top_stage[TILE_DEPTH];

endmodule
