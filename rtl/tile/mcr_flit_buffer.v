// ============================================================================
// mcr_flit_buffer.v  Flit buffer of 12 slots with per-slot bitmaps
// ============================================================================

module mcr_flit_buffer (
    input          clk,
    input          rst_n,
    input          scan_en,

    input  [11:0]  write_enable,
    input  [136:0] write_codeword,
    input  [63:0]  write_bitmap,

    input  [1:0]   header_vc,
    input  [1:0]   header_slot,
    output [136:0] header_codeword,

    input  [1:0]   payload_vc,
    input  [1:0]   payload_slot,
    output [136:0] payload_codeword,

    input  [7:0]   bitmap_slot,
    output [255:0] bitmap
);

    // Slot 3v+s holds slot s of VC v. Every write also loads the slot's
    // bitmap copy, which is only read for header slots.
    wire [136:0] codeword_q [0:11];
    wire [63:0]  bitmap_q   [0:11];

    genvar slot;
    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : g_slot
            wire gated_clk;

            mcr_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_enable[slot]),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            reg [136:0] codeword;
            reg [63:0]  slot_bitmap;

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    codeword    <= 137'd0;
                    slot_bitmap <= 64'd0;
                end else begin
                    codeword    <= write_codeword;
                    slot_bitmap <= write_bitmap;
                end
            end

            assign codeword_q[slot] = codeword;
            assign bitmap_q[slot]   = slot_bitmap;
        end
    endgenerate

    // Read ports, as AND-OR multiplexers so that an unused slot number
    // reads zero
    reg [136:0] header_read;
    reg [136:0] payload_read;
    reg [255:0] bitmap_read;
    integer     index;
    integer     vc_number;
    integer     slot_number;

    always @(*) begin
        header_read  = 137'd0;
        payload_read = 137'd0;
        bitmap_read  = 256'd0;
        for (index = 0; index < 12; index = index + 1) begin
            vc_number   = index / 3;
            slot_number = index % 3;
            header_read  = header_read  | ({137{(header_vc == vc_number[1:0]) && (header_slot == slot_number[1:0])}} & codeword_q[index]);
            payload_read = payload_read | ({137{(payload_vc == vc_number[1:0]) && (payload_slot == slot_number[1:0])}} & codeword_q[index]);
            bitmap_read[64*vc_number +: 64] = bitmap_read[64*vc_number +: 64] | ({64{bitmap_slot[2*vc_number +: 2] == slot_number[1:0]}} & bitmap_q[index]);
        end
    end

    assign header_codeword  = header_read;
    assign payload_codeword = payload_read;
    assign bitmap           = bitmap_read;

endmodule
