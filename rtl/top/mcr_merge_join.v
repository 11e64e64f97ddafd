// ============================================================================
// mcr_merge_join.v    Last merge of a column input, at its store
// ============================================================================

module mcr_merge_join #(
    parameter FLIT_WIDTH = 131
) (
    // parts merged west and east of the store
    input                   west_valid,
    input  [FLIT_WIDTH-1:0] west_flit,
    input                   east_valid,
    input  [FLIT_WIDTH-1:0] east_flit,

    output                  merged_valid,
    output [FLIT_WIDTH-1:0] merged_flit
);

    assign merged_flit  = west_flit | east_flit;
    assign merged_valid = west_valid | east_valid;

endmodule
