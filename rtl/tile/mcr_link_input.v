// ============================================================================
// mcr_link_input.v   Link register, header check and SEC-DED encoding
// ============================================================================

module mcr_link_input (
    input          clk,
    input          rst_n,

    input          link_valid,
    input          link_head,
    input          link_tail,
    input  [1:0]   link_vc,
    input  [127:0] link_flit,

    input          inject_single,
    input          inject_double,
    input  [7:0]   inject_bit_a,
    input  [7:0]   inject_bit_b,
    output         inject_applied,

    output         store_valid,
    output         store_head,
    output         store_tail,
    output [1:0]   store_vc,
    output [136:0] store_codeword,
    output [63:0]  store_bitmap,
    output [1:0]   store_length,

    output [3:0]   drop,
    output         crc_error,
    output         format_error
);

    // Link register
    reg         valid_q;
    reg         head_q;
    reg         tail_q;
    reg [1:0]   vc_q;
    reg [127:0] flit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            head_q  <= 1'b0;
            tail_q  <= 1'b0;
            vc_q    <= 2'd0;
            flit_q  <= 128'd0;
        end else begin
            valid_q <= link_valid;
            head_q  <= link_head;
            tail_q  <= link_tail;
            vc_q    <= link_vc;
            flit_q  <= link_flit;
        end
    end

    // Header check
    wire [15:0] computed_crc;

    mcr_crc16 u_crc (
        .message (flit_q[111:0]),
        .crc     (computed_crc)
    );

    wire crc_ok    = (computed_crc == flit_q[127:112]);
    wire format_ok = (|flit_q[63:0]) & (|flit_q[65:64]);
    wire is_header = valid_q & head_q;
    wire header_bad = is_header & ~(crc_ok & format_ok);

    assign crc_error    = is_header & ~crc_ok;
    assign format_error = is_header & crc_ok & ~format_ok;

    // Drop state per VC, held from a bad header to its tail
    reg [3:0] dropping;

    wire [3:0] vc_select = 4'd1 << vc_q;
    wire       payload_dropped = valid_q & ~head_q & (|(dropping & vc_select));
    wire       flit_dropped = header_bad | payload_dropped;

    integer vc;

    always @(posedge clk) begin
        if (!rst_n) begin
            dropping <= 4'd0;
        end else if (valid_q) begin
            for (vc = 0; vc < 4; vc = vc + 1) begin
                if (vc_select[vc] & head_q) begin
                    dropping[vc] <= header_bad & ~tail_q;
                end else if (vc_select[vc] & tail_q) begin
                    dropping[vc] <= 1'b0;
                end
            end
        end
    end

    assign drop = flit_dropped ? vc_select : 4'd0;

    // Store
    assign store_valid  = valid_q & ~flit_dropped;
    assign store_head   = head_q;
    assign store_tail   = tail_q;
    assign store_vc     = vc_q;
    assign store_bitmap = flit_q[63:0];
    assign store_length = flit_q[65:64];

    // SEC-DED encoding with error injection
    wire [8:0] check;

    mcr_secded_encode u_encode (
        .data  (flit_q),
        .check (check)
    );

    wire inject_armed = inject_single | inject_double;

    wire [136:0] flip_a = inject_armed  ? (137'd1 << inject_bit_a) : 137'd0;
    wire [136:0] flip_b = inject_double ? (137'd1 << inject_bit_b) : 137'd0;

    assign store_codeword = {check, flit_q} ^ flip_a ^ flip_b;
    assign inject_applied = store_valid & inject_armed;

endmodule
