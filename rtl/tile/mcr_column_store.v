// ============================================================================
// mcr_column_store.v    Slots and output register of one column buffer
// ============================================================================
//
// The tile holds the flit slots, the place tags and the output register of
// one column's output buffer of the top. The top's column slice keeps the
// pointers and the output valid bit, and drives these ports from its own
// registers and its column input.

module mcr_column_store #(
    parameter COLUMN_DEPTH = 8,
    parameter FLIT_WIDTH   = 131,
    parameter DATA_WIDTH   = 128,
    parameter TAG_WIDTH    = 5
) (
    input                             clk,
    input                             rst_n,
    input                             scan_en,

    // slot to load from fifo_in at this edge, one-hot or none
    input  [COLUMN_DEPTH-1:0]         fifo_write,
    input  [FLIT_WIDTH-1:0]           fifo_in,

    // slot to read, or fifo_in itself when the buffer is empty
    input  [$clog2(COLUMN_DEPTH)-1:0] fifo_read,
    input                             fifo_empty,

    // output register empty or taken by col_ready
    input                             fifo_load,

    // port and VC of the places reserved by a grant
    input  [COLUMN_DEPTH-1:0]         fifo_tag_write,
    input  [TAG_WIDTH-1:0]            fifo_tag_in,

    // column output register
    output [FLIT_WIDTH-1:0]           fifo_out,
    output [TAG_WIDTH-1:0]            fifo_tag_out
);

    wire [FLIT_WIDTH-1:0] slot [0:COLUMN_DEPTH-1];

    genvar i;

    generate
        for (i = 0; i < COLUMN_DEPTH; i = i + 1) begin : g_slot
            wire                  slot_clk;
            reg  [FLIT_WIDTH-1:0] flit;

            // Each slot is a clock-gated register loaded straight from the
            // column input, so no multiplexer sits in front of it.
            mcr_clock_gate u_gate (
                .clk       (clk),
                .enable    (fifo_write[i]),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                flit <= fifo_in;
            end

            assign slot[i] = flit;
        end
    endgenerate

    // An empty buffer passes the arriving flit straight to the output
    // register.
    wire [FLIT_WIDTH-1:0] read_flit = fifo_empty ? fifo_in : slot[fifo_read];

    // Output register and tags
    mcr_column_output #(
        .COLUMN_DEPTH (COLUMN_DEPTH),
        .FLIT_WIDTH   (FLIT_WIDTH),
        .DATA_WIDTH   (DATA_WIDTH),
        .TAG_WIDTH    (TAG_WIDTH)
    ) u_output (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .tag_write   (fifo_tag_write),
        .tag_value   (fifo_tag_in),
        .load        (fifo_load),
        .empty       (fifo_empty),
        .write_valid (|fifo_write),
        .read_index  (fifo_read),
        .read_flit   (read_flit),
        .out_tag     (fifo_tag_out),
        .out_flit    (fifo_out)
    );

endmodule
