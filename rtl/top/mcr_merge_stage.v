// ============================================================================
// mcr_merge_stage.v    One tile column's part of a column input
// ============================================================================

module mcr_merge_stage #(
    parameter FLIT_WIDTH = 131
) (
    // switch input registers of the tile column's two tiles
    input  [1:0]              switch_valid,
    input  [2*FLIT_WIDTH-1:0] switch_flit,

    // the parts merged in the tile columns west and east of this one
    input                     west_valid,
    input  [FLIT_WIDTH-1:0]   west_flit,
    input                     east_valid,
    input  [FLIT_WIDTH-1:0]   east_flit,

    output                    merged_valid,
    output [FLIT_WIDTH-1:0]   merged_flit
);

    // At most one tile sends to a column in a cycle, so each part is the OR
    // of the flits gated by their target bits.
    wire [FLIT_WIDTH-1:0] lower = {FLIT_WIDTH{switch_valid[0]}} & switch_flit[FLIT_WIDTH-1:0];
    wire [FLIT_WIDTH-1:0] upper = {FLIT_WIDTH{switch_valid[1]}} & switch_flit[2*FLIT_WIDTH-1:FLIT_WIDTH];

    assign merged_flit  = west_flit | east_flit | lower | upper;
    assign merged_valid = west_valid | east_valid | (|switch_valid);

endmodule
