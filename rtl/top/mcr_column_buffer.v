// ============================================================================
// mcr_column_buffer.v    Column output buffer and output register
// ============================================================================

module mcr_column_buffer #(
    parameter COLUMN_DEPTH = 8,
    parameter FLIT_WIDTH   = 131,
    parameter DATA_WIDTH   = 128,
    parameter TAG_WIDTH    = 5
) (
    input                               clk,
    input                               rst_n,
    input                               scan_en,

    // port and VC of the places reserved by a grant
    input  [COLUMN_DEPTH-1:0]           tag_write,
    input  [TAG_WIDTH-1:0]              tag_value,

    // one write port per segment, at a place reserved at grant
    input  [1:0]                        write_pending,
    input  [1:0]                        write_valid,
    input  [2*$clog2(COLUMN_DEPTH)-1:0] write_index,
    input  [2*FLIT_WIDTH-1:0]           write_flit,

    // column output register
    input                               col_ready,
    output                              leave,
    output                              out_valid,
    output [TAG_WIDTH-1:0]              out_tag,
    output [FLIT_WIDTH-1:0]             out_flit
);

    localparam INDEX_WIDTH = $clog2(COLUMN_DEPTH);

    wire [INDEX_WIDTH-1:0] index_0 = write_index[INDEX_WIDTH-1:0];
    wire [INDEX_WIDTH-1:0] index_1 = write_index[2*INDEX_WIDTH-1:INDEX_WIDTH];
    wire [FLIT_WIDTH-1:0]  flit_0  = write_flit[FLIT_WIDTH-1:0];
    wire [FLIT_WIDTH-1:0]  flit_1  = write_flit[2*FLIT_WIDTH-1:FLIT_WIDTH];

    reg                    valid;
    reg  [INDEX_WIDTH-1:0] read_index;
    reg  [COLUMN_DEPTH-1:0] filled;
    wire [COLUMN_DEPTH-1:0] filled_next;
    wire [FLIT_WIDTH-1:0]  slot [0:COLUMN_DEPTH-1];
    reg  [TAG_WIDTH-1:0]   tag  [0:COLUMN_DEPTH-1];

    // The output register loads when it is empty or taken, and col_ready
    // is used unregistered so that no flit is lost or repeated.
    wire load        = ~valid | col_ready;
    wire head_filled = filled[read_index];
    wire bypass_0    = write_valid[0] & (index_0 == read_index);
    wire bypass_1    = write_valid[1] & (index_1 == read_index);
    wire take        = load & (head_filled | bypass_0 | bypass_1);

    // Data selects come from registered state only. The place at a
    // segment's write index belongs to it while the segment still has a
    // place to write, so the two ports never select the same slot.
    wire head_from_0 = write_pending[0] & (index_0 == read_index);

    // -----------------------------------------------------------------------
    // Storage
    // -----------------------------------------------------------------------

    genvar i;

    generate
        for (i = 0; i < COLUMN_DEPTH; i = i + 1) begin : g_slot
            wire write_0  = write_valid[0] & (index_0 == i);
            wire write_1  = write_valid[1] & (index_1 == i);
            wire select_1 = write_pending[1] & (index_1 == i);

            // A flit that passes straight to the output register is not
            // stored.
            wire store = (write_0 | write_1) & ~(load & (read_index == i));

            wire                  slot_clk;
            reg  [FLIT_WIDTH-1:0] flit;

            mcr_clock_gate u_gate (
                .clk       (clk),
                .enable    (store),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                flit <= select_1 ? flit_1 : flit_0;
            end

            assign slot[i] = flit;

            assign filled_next[i] = (filled[i] | write_0 | write_1) & ~(take & (read_index == i));
        end
    endgenerate

    // A place's tag is written at grant and read when its flit leaves, and
    // the place is not granted again before that.
    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (k = 0; k < COLUMN_DEPTH; k = k + 1) begin
                tag[k] <= {TAG_WIDTH{1'b0}};
            end
        end else begin
            for (k = 0; k < COLUMN_DEPTH; k = k + 1) begin
                if (tag_write[k]) begin
                    tag[k] <= tag_value;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            filled <= {COLUMN_DEPTH{1'b0}};
        end else begin
            filled <= filled_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid      <= 1'b0;
            read_index <= {INDEX_WIDTH{1'b0}};
        end else if (load) begin
            valid      <= take;
            read_index <= read_index + {{(INDEX_WIDTH-1){1'b0}}, take};
        end
    end

    wire                             out_clk;
    wire [FLIT_WIDTH-1:0]            flit_next;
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

    assign flit_next = head_filled ? slot[read_index] : head_from_0 ? flit_0 : flit_1;

    // The sidebands and the tag are reset so that no framing bit of the
    // column bus is unknown after reset. The data bits are not.
    always @(posedge out_clk) begin
        if (!rst_n) begin
            side_out <= {(FLIT_WIDTH-DATA_WIDTH){1'b0}};
            tag_out  <= {TAG_WIDTH{1'b0}};
        end else begin
            side_out <= flit_next[FLIT_WIDTH-1:DATA_WIDTH];
            tag_out  <= tag[read_index];
        end
    end

    always @(posedge out_clk) begin
        data_out <= flit_next[DATA_WIDTH-1:0];
    end

    assign leave     = take;
    assign out_valid = valid;
    assign out_tag   = tag_out;
    assign out_flit  = {side_out, data_out};

endmodule
