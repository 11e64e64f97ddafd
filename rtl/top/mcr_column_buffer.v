// ============================================================================
// mcr_column_buffer.v    Column output FIFO pointers and valid bit
// ============================================================================

module mcr_column_buffer #(
    parameter COLUMN_DEPTH = 8,
    parameter FLIT_WIDTH   = 131,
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

    // slots, tags and output register of the buffer, held in a tile
    output [COLUMN_DEPTH-1:0] fifo_write,
    output [FLIT_WIDTH-1:0]   fifo_in,
    output [$clog2(COLUMN_DEPTH)-1:0] fifo_read,
    output                    fifo_empty,
    output                    fifo_load,
    output [COLUMN_DEPTH-1:0] fifo_tag_write,
    output [TAG_WIDTH-1:0]    fifo_tag_in,
    input  [FLIT_WIDTH-1:0]   fifo_out,
    input  [TAG_WIDTH-1:0]    fifo_tag_out,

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
    // buffer is empty, into its output register, and forms the register's
    // enable from the arriving flit and the load condition formed here.
    assign fifo_load      = load;
    assign fifo_tag_write = tag_write;
    assign fifo_tag_in    = tag_value;
    assign out_tag        = fifo_tag_out;
    assign out_flit       = fifo_out;

    assign leave     = take;
    assign out_valid = valid;

endmodule
