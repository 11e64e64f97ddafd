// ============================================================================
// mcr_output_stage.v Branch output register with payload correction
// ============================================================================

module mcr_output_stage (
    input          clk,
    input          rst_n,
    input          scan_en,

    output         output_ready,
    input          start,
    input  [127:0] start_header,
    input          start_poison,
    input  [1:0]   start_vc,
    input  [1:0]   start_slot,
    input  [1:0]   start_length,
    input          start_last,

    output [1:0]   payload_read_vc,
    output [1:0]   payload_read_slot,
    input  [136:0] payload_codeword,

    output         payload_done,
    output [1:0]   payload_done_vc,
    output [1:0]   payload_done_slot,
    output         corrected_error,
    output         uncorrectable_error,

    output         branch_valid,
    output         branch_head,
    output         branch_tail,
    output         branch_poison,
    output [127:0] branch_data
);

    // Branch in progress
    reg       active;
    reg [1:0] vc_q;
    reg [1:0] slot_q;
    reg [1:0] flits_left;
    reg       last_q;

    assign output_ready = ~active;

    // A packet is split only once all of its flits are stored, so the
    // payload of an active branch is read in every cycle without a check.
    assign payload_read_vc   = vc_q;
    assign payload_read_slot = slot_q;

    wire send = active;

    wire [127:0] payload_data;
    wire         payload_corrected;
    wire         payload_uncorrectable;

    mcr_secded_decode u_decode (
        .codeword      (payload_codeword),
        .data          (payload_data),
        .corrected     (payload_corrected),
        .uncorrectable (payload_uncorrectable)
    );

    assign corrected_error     = send & payload_corrected;
    assign uncorrectable_error = send & payload_uncorrectable;

    // The last branch of the packet frees each payload slot as it reads it
    assign payload_done      = send & last_q;
    assign payload_done_vc   = vc_q;
    assign payload_done_slot = slot_q;

    wire [1:0] start_next_slot = (start_slot == 2'd2) ? 2'd0 : start_slot + 2'd1;
    wire [1:0] next_slot       = (slot_q == 2'd2) ? 2'd0 : slot_q + 2'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            active     <= 1'b0;
            vc_q       <= 2'd0;
            slot_q     <= 2'd0;
            flits_left <= 2'd0;
            last_q     <= 1'b0;
        end else if (start) begin
            active     <= (start_length > 2'd1);
            vc_q       <= start_vc;
            slot_q     <= start_next_slot;
            flits_left <= start_length - 2'd1;
            last_q     <= start_last;
        end else if (send) begin
            active     <= (flits_left > 2'd1);
            slot_q     <= next_slot;
            flits_left <= flits_left - 2'd1;
        end
    end

    // Output registers
    reg valid_q;
    reg head_q;
    reg tail_q;
    reg poison_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q  <= 1'b0;
            head_q   <= 1'b0;
            tail_q   <= 1'b0;
            poison_q <= 1'b0;
        end else begin
            valid_q  <= start | send;
            head_q   <= start;
            tail_q   <= start ? (start_length == 2'd1) : (send & (flits_left == 2'd1));
            poison_q <= start ? start_poison : (send & payload_uncorrectable);
        end
    end

    wire gated_clk;

    mcr_clock_gate u_gate (
        .clk       (clk),
        .enable    (start | send),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    reg [127:0] data_q;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            data_q <= 128'd0;
        end else begin
            data_q <= start ? start_header : payload_data;
        end
    end

    assign branch_valid  = valid_q;
    assign branch_head   = head_q;
    assign branch_tail   = tail_q;
    assign branch_poison = poison_q;
    assign branch_data   = data_q;

endmodule
