// ============================================================================
// mcr_column_store.v    Slots of one column output buffer, held for the top
// ============================================================================
//
// The tile holds the flit slots of one column's output buffer of the top.
// The top's column slice keeps the pointers, the tags and the column output
// register, and drives these ports from its own registers and its column
// input. The tile has no state of its own here beyond the slots.

module mcr_column_store #(
    parameter COLUMN_DEPTH = 8,
    parameter FLIT_WIDTH   = 131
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
    output [FLIT_WIDTH-1:0]           fifo_out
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

    // An empty buffer passes the arriving flit straight to the top's column
    // output register.
    assign fifo_out = fifo_empty ? fifo_in : slot[fifo_read];

endmodule
