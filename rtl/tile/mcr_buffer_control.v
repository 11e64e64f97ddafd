// ============================================================================
// mcr_buffer_control.v   Buffer slot allocation, retirement and link credits
// ============================================================================

module mcr_buffer_control (
    input         clk,
    input         rst_n,

    input         store_valid,
    input  [1:0]  store_vc,
    input  [3:0]  drop,

    input         header_done,
    input  [1:0]  header_done_vc,
    input  [1:0]  header_done_slot,
    input         payload_done,
    input  [1:0]  payload_done_vc,
    input  [1:0]  payload_done_slot,

    output [11:0] write_enable,
    output [1:0]  store_slot,

    output [3:0]  link_credit
);

    // Slots of VC v are 3v to 3v+2, written and retired in arrival order
    reg [1:0]  write_slot  [0:3];
    reg [1:0]  retire_slot [0:3];
    reg [11:0] done;
    reg [1:0]  owed [0:3];
    reg [3:0]  credit_q;

    wire [3:0] store_select = store_valid ? (4'd1 << store_vc) : 4'd0;

    assign store_slot = write_slot[store_vc];

    // Done marks from the last branch of a packet
    wire [11:0] header_done_mark  = header_done  ? (12'd1 << (header_done_vc * 3 + header_done_slot))   : 12'd0;
    wire [11:0] payload_done_mark = payload_done ? (12'd1 << (payload_done_vc * 3 + payload_done_slot)) : 12'd0;
    wire [11:0] done_now = done | header_done_mark | payload_done_mark;

    wire [11:0] write_mark;
    wire [11:0] retire_mark;
    wire [3:0]  retire;

    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : g_vc
            wire [2:0] write_onehot  = 3'd1 << write_slot[v];
            wire [2:0] retire_onehot = 3'd1 << retire_slot[v];

            assign write_mark[3*v+2:3*v]  = store_select[v] ? write_onehot : 3'd0;
            assign retire[v]              = |(done_now[3*v+2:3*v] & retire_onehot);
            assign retire_mark[3*v+2:3*v] = retire[v] ? retire_onehot : 3'd0;
        end
    endgenerate

    assign write_enable = write_mark;

    // Pointers and slot state
    integer vc;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (vc = 0; vc < 4; vc = vc + 1) begin
                write_slot[vc]  <= 2'd0;
                retire_slot[vc] <= 2'd0;
            end
            done <= 12'd0;
        end else begin
            for (vc = 0; vc < 4; vc = vc + 1) begin
                if (store_select[vc]) begin
                    write_slot[vc] <= (write_slot[vc] == 2'd2) ? 2'd0 : write_slot[vc] + 2'd1;
                end
                if (retire[vc]) begin
                    retire_slot[vc] <= (retire_slot[vc] == 2'd2) ? 2'd0 : retire_slot[vc] + 2'd1;
                end
            end
            done <= done_now & ~retire_mark;
        end
    end

    // Owed credits, returned one a cycle per VC. The count starts at three so
    // that the tile hands out its buffer after every reset.
    wire [3:0] credit_next;

    generate
        for (v = 0; v < 4; v = v + 1) begin : g_credit
            assign credit_next[v] = (owed[v] != 2'd0) | retire[v] | drop[v];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            for (vc = 0; vc < 4; vc = vc + 1) begin
                owed[vc] <= 2'd3;
            end
            credit_q <= 4'd0;
        end else begin
            for (vc = 0; vc < 4; vc = vc + 1) begin
                owed[vc] <= owed[vc] + {1'b0, retire[vc]} + {1'b0, drop[vc]} - {1'b0, credit_next[vc]};
            end
            credit_q <= credit_next;
        end
    end

    assign link_credit = credit_q;

endmodule
