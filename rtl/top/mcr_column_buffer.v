// ============================================================================
// mcr_column_buffer.v    Column output FIFO control and output register
// ============================================================================

module mcr_column_buffer #(
    parameter COLUMN_DEPTH = 8,
    parameter FLIT_WIDTH   = 131,
    parameter DATA_WIDTH   = 128,
    parameter TAG_WIDTH    = 5
) (
    input                     clk,
    input                     rst_n,
    input                     scan_en,

    // port and VC of the places reserved by a grant
    input  [COLUMN_DEPTH-1:0] tag_write,
    input  [TAG_WIDTH-1:0]    tag_value,

    // column input, at most one tile a cycle
    input                     write_valid,
    input  [FLIT_WIDTH-1:0]   write_flit,

    // slots of the buffer, held in a tile
    output [COLUMN_DEPTH-1:0] fifo_write,
    output [FLIT_WIDTH-1:0]   fifo_in,
    output [$clog2(COLUMN_DEPTH)-1:0] fifo_read,
    output                    fifo_empty,
    input  [FLIT_WIDTH-1:0]   fifo_out,

    // column output register
    input                     col_ready,
    output                    leave,
    output                    out_valid,
    output [TAG_WIDTH-1:0]    out_tag,
    output [FLIT_WIDTH-1:0]   out_flit
);

    localparam INDEX_WIDTH = $clog2(COLUMN_DEPTH);

    // Both pointers carry a wrap bit, so that eight stored flits and none
    // differ. A flit that passes straight to the output register still
    // advances both, which keeps the tag places in arrival order.
    reg  [INDEX_WIDTH:0]    write_pointer;
    reg  [INDEX_WIDTH:0]    read_pointer;
    reg                     valid;

    wire [INDEX_WIDTH-1:0]  write_index = write_pointer[INDEX_WIDTH-1:0];
    wire [INDEX_WIDTH-1:0]  read_index  = read_pointer[INDEX_WIDTH-1:0];

    wire empty = (write_pointer == read_pointer);

    // The output register loads when it is empty or taken, and col_ready
    // is used unregistered so that no flit is lost or repeated.
    wire load   = ~valid | col_ready;
    wire take   = load & (~empty | write_valid);

    // -----------------------------------------------------------------------
    // Slots, held in a tile
    // -----------------------------------------------------------------------

    // Every arriving flit is written at the write pointer, including one
    // that passes straight into the output register. Both pointers then
    // pass that place, so the copy is never read, and the write enables do
    // not wait for col_ready.
    genvar i;

    generate
        for (i = 0; i < COLUMN_DEPTH; i = i + 1) begin : g_slot
            assign fifo_write[i] = write_valid & (write_index == i);
        end
    endgenerate

    assign fifo_in    = write_flit;
    assign fifo_read  = read_index;
    assign fifo_empty = empty;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {(INDEX_WIDTH+1){1'b0}};
            read_pointer  <= {(INDEX_WIDTH+1){1'b0}};
        end else begin
            write_pointer <= write_pointer + {{INDEX_WIDTH{1'b0}}, write_valid};
            read_pointer  <= read_pointer + {{INDEX_WIDTH{1'b0}}, take};
        end
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else if (load) begin
            valid <= take;
        end
    end

    // The tile selects the oldest stored flit, or the arriving one when the
    // buffer is empty. The select comes from the pointers alone, so only
    // the enable waits for the arriving flit and col_ready. The register and
    // the tags are a unit of their own, placed beside the tile's store.
    mcr_column_output #(
        .COLUMN_DEPTH (COLUMN_DEPTH),
        .FLIT_WIDTH   (FLIT_WIDTH),
        .DATA_WIDTH   (DATA_WIDTH),
        .TAG_WIDTH    (TAG_WIDTH)
    ) u_output (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .tag_write   (tag_write),
        .tag_value   (tag_value),
        .load        (load),
        .empty       (empty),
        .write_valid (write_valid),
        .read_index  (read_index),
        .fifo_out    (fifo_out),
        .out_tag     (out_tag),
        .out_flit    (out_flit)
    );

    assign leave     = take;
    assign out_valid = valid;

endmodule
