// ============================================================================
// mcr_column_output.v    Column output register and place tags
// ============================================================================

module mcr_column_output #(
    parameter COLUMN_DEPTH = 8,
    parameter FLIT_WIDTH   = 131,
    parameter DATA_WIDTH   = 128,
    parameter TAG_WIDTH    = 5
) (
    input                             clk,
    input                             rst_n,
    input                             scan_en,

    // port and VC of the places reserved by a grant
    input  [COLUMN_DEPTH-1:0]         tag_write,
    input  [TAG_WIDTH-1:0]            tag_value,

    // load condition from the pointers and the column input
    input                             load,
    input                             empty,
    input                             write_valid,
    input  [$clog2(COLUMN_DEPTH)-1:0] read_index,

    // oldest stored flit, or the arriving one
    input  [FLIT_WIDTH-1:0]           read_flit,

    output [TAG_WIDTH-1:0]            out_tag,
    output [FLIT_WIDTH-1:0]           out_flit
);

    // The register sits beside the slots, so the enable is formed here from
    // the arriving flit, which then need not reach the slice and come back.
    wire take = load & (~empty | write_valid);

    // -----------------------------------------------------------------------
    // Place tags
    // -----------------------------------------------------------------------

    // A place's tag is written at grant and read when its flit leaves, and
    // the place is not granted again before that.
    wire [TAG_WIDTH-1:0] tag [0:COLUMN_DEPTH-1];
    wire [TAG_WIDTH-1:0] tag_reset = tag_value & {TAG_WIDTH{rst_n}};

    genvar i;

    generate
        for (i = 0; i < COLUMN_DEPTH; i = i + 1) begin : g_tag
            wire                 tag_clk;
            reg  [TAG_WIDTH-1:0] value;

            mcr_clock_gate u_gate (
                .clk       (clk),
                .enable    (tag_write[i]),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (tag_clk)
            );

            always @(posedge tag_clk) begin
                value <= tag_reset;
            end

            assign tag[i] = value;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    wire                             out_clk;
    reg  [DATA_WIDTH-1:0]            data_out;
    reg  [FLIT_WIDTH-DATA_WIDTH-1:0] side_out;
    reg  [TAG_WIDTH-1:0]             tag_out;

    mcr_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (take),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    // The flit bits are held inverted, because every flop that synthesis
    // may use has an inverting output. The pins then come straight from
    // the flops, and the read select needs no inverter in front of them.
    //
    // The sidebands and the tag are reset so that no framing bit of the
    // column bus is unknown after reset. The data bits are not.
    always @(posedge out_clk) begin
        if (!rst_n) begin
            side_out <= {(FLIT_WIDTH-DATA_WIDTH){1'b1}};
            tag_out  <= {TAG_WIDTH{1'b0}};
        end else begin
            side_out <= ~read_flit[FLIT_WIDTH-1:DATA_WIDTH];
            tag_out  <= tag[read_index];
        end
    end

    always @(posedge out_clk) begin
        data_out <= ~read_flit[DATA_WIDTH-1:0];
    end

    assign out_tag  = tag_out;
    assign out_flit = ~{side_out, data_out};

endmodule
