// ============================================================================
// mcr_header_rewrite.v   Branch header correction, bitmap swap and new CRC
// ============================================================================

module mcr_header_rewrite (
    input          clk,
    input          rst_n,
    input          scan_en,

    input          split_valid,
    input  [1:0]   split_vc,
    input  [2:0]   split_entry,
    input  [63:0]  split_subset,
    input  [1:0]   split_slot,
    input  [1:0]   split_length,
    input          split_last,

    output [1:0]   header_read_vc,
    output [1:0]   header_read_slot,
    input  [136:0] header_codeword,

    output         header_done,
    output [1:0]   header_done_vc,
    output [1:0]   header_done_slot,
    output         corrected_error,
    output         uncorrectable_error,

    output         entry_write,
    output [2:0]   entry_index,
    output [127:0] entry_header,
    output         entry_poison,
    output [1:0]   entry_vc,
    output [1:0]   entry_slot,
    output [1:0]   entry_length,
    output         entry_last
);

    // ------------------------------------------------------------------------
    // Stage A: read and correct the stored header
    // ------------------------------------------------------------------------

    assign header_read_vc   = split_vc;
    assign header_read_slot = split_slot;

    wire [127:0] header_data;
    wire         header_corrected;
    wire         header_uncorrectable;

    mcr_secded_decode u_decode (
        .codeword      (header_codeword),
        .data          (header_data),
        .corrected     (header_corrected),
        .uncorrectable (header_uncorrectable)
    );

    assign corrected_error     = split_valid & header_corrected;
    assign uncorrectable_error = split_valid & header_uncorrectable;

    // The last branch has read the header, so its slot can be freed
    assign header_done      = split_valid & split_last;
    assign header_done_vc   = split_vc;
    assign header_done_slot = split_slot;

    // ------------------------------------------------------------------------
    // Stage B register
    // ------------------------------------------------------------------------

    reg        valid_q;
    reg [1:0]  vc_q;
    reg [2:0]  entry_q;
    reg [63:0] subset_q;
    reg [47:0] fields_q;
    reg        poison_q;
    reg [1:0]  slot_q;
    reg [1:0]  length_q;
    reg        last_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= split_valid;
        end
    end

    wire gated_clk;

    mcr_clock_gate u_gate (
        .clk       (clk),
        .enable    (split_valid),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            vc_q     <= 2'd0;
            entry_q  <= 3'd0;
            subset_q <= 64'd0;
            fields_q <= 48'd0;
            poison_q <= 1'b0;
            slot_q   <= 2'd0;
            length_q <= 2'd0;
            last_q   <= 1'b0;
        end else begin
            vc_q     <= split_vc;
            entry_q  <= split_entry;
            subset_q <= split_subset;
            fields_q <= header_data[111:64];
            poison_q <= header_uncorrectable;
            slot_q   <= split_slot;
            length_q <= split_length;
            last_q   <= split_last;
        end
    end

    // ------------------------------------------------------------------------
    // Stage B: new CRC over the forwarded fields and the subset
    // ------------------------------------------------------------------------

    wire [15:0] branch_crc;

    mcr_crc16 u_crc (
        .message ({fields_q, subset_q}),
        .crc     (branch_crc)
    );

    assign entry_write  = valid_q;
    assign entry_index  = entry_q;
    assign entry_header = {branch_crc, fields_q, subset_q};
    assign entry_poison = poison_q;
    assign entry_vc     = vc_q;
    assign entry_slot   = slot_q;
    assign entry_length = length_q;
    assign entry_last   = last_q;

endmodule
