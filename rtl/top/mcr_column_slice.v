// ============================================================================
// mcr_column_slice.v    Credit counts, arbitration and buffer of a column
// ============================================================================

module mcr_column_slice #(
    parameter CREDIT_INIT  = 8,
    parameter COLUMN_DEPTH = 8
) (
    input            clk,
    input            rst_n,
    input            scan_en,

    // offers from the eight grant stages
    input  [7:0]     offer_valid,
    input  [15:0]    offer_vc,
    input  [23:0]    offer_port,
    input  [15:0]    offer_length,
    input  [7:0]     offer_follows,
    input  [7:0]     offer_more,
    output [7:0]     grant,

    // switch input registers of the eight tiles
    input  [7:0]     switch_valid,
    input  [1047:0]  switch_flit,

    // credit return pins
    input            credit_valid,
    input  [2:0]     credit_port,
    input  [1:0]     credit_vc,

    // column bus
    output           col_valid,
    output           col_head,
    output           col_tail,
    output           col_poison,
    output [2:0]     col_port,
    output [1:0]     col_vc,
    output [127:0]   col_data,
    input            col_ready,

    output           credit_overflow
);

    localparam       FLIT_WIDTH = 131;
    localparam [3:0] COUNT_INIT = CREDIT_INIT;

    // -----------------------------------------------------------------------
    // Offer registers and credit return register
    // -----------------------------------------------------------------------

    reg [7:0]  o_valid;
    reg [15:0] o_vc;
    reg [23:0] o_port;
    reg [15:0] o_length;
    reg [7:0]  o_follows;
    reg [7:0]  o_more;

    always @(posedge clk) begin
        if (!rst_n) begin
            o_valid   <= 8'd0;
            o_vc      <= 16'd0;
            o_port    <= 24'd0;
            o_length  <= 16'd0;
            o_follows <= 8'd0;
            o_more    <= 8'd0;
        end else begin
            o_valid   <= offer_valid;
            o_vc      <= offer_vc;
            o_port    <= offer_port;
            o_length  <= offer_length;
            o_follows <= offer_follows;
            o_more    <= offer_more;
        end
    end

    reg       return_valid;
    reg [4:0] return_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            return_valid <= 1'b0;
            return_index <= 5'd0;
        end else begin
            return_valid <= credit_valid;
            return_index <= {credit_port, credit_vc};
        end
    end

    // -----------------------------------------------------------------------
    // Column state
    // -----------------------------------------------------------------------

    reg [3:0]  credit [0:31];
    reg [3:0]  used;
    reg [2:0]  reserve;
    reg [31:0] refused;
    reg [1:0]  hold;

    // Two segments. The open one is the newest, and only its tile can be
    // granted more places in it. Its tile is kept one-hot, with the mask
    // of the tiles from it upwards for the round robin.
    reg        open_segment;
    reg [7:0]  open_bit;
    reg [7:0]  priority_mask;
    reg [2:0]  segment_tile    [0:1];
    reg [3:0]  segment_pending [0:1];
    reg [2:0]  segment_index   [0:1];

    wire closed_waiting = (segment_pending[~open_segment] != 4'd0);
    wire held           = (hold != 2'd0);
    wire new_allowed    = ~closed_waiting & ~held;

    // -----------------------------------------------------------------------
    // Eligibility
    // -----------------------------------------------------------------------

    // The count register takes a grant one cycle late. Coverage for the
    // three lengths is formed for every count as if no grant were pending,
    // with a return in this cycle added, and once more for the count that
    // the pending grant takes from. Each offer selects one of them, so the
    // whole term comes from registers.
    reg       taken_valid;
    reg [4:0] taken_index;
    reg [1:0] taken_length;
    reg       taken_return;
    reg [2:0] taken_place;

    // Room and the next place to reserve take the previous grant here, so
    // their registers need nothing from this cycle's arbitration.
    wire [1:0] taken_flits = taken_valid ? taken_length : 2'd0;
    wire [3:0] used_now    = used + {2'd0, taken_flits};
    wire [2:0] reserve_now = reserve + {1'b0, taken_flits};

    wire [31:0] returned;
    wire [31:0] full;
    wire [31:0] covers_1;
    wire [31:0] covers_2;
    wire [31:0] covers_3;
    wire [3:0]  effective [0:31];

    genvar j;

    generate
        for (j = 0; j < 32; j = j + 1) begin : g_cover
            wire       taking  = taken_valid & (taken_index == j);
            wire [1:0] pending = taking ? taken_length : 2'd0;
            wire [3:0] count   = credit[j];

            // A return to a count that is already at CREDIT_INIT is
            // dropped, unless a grant takes from the same count in this
            // cycle. Then both apply, and the return is added in the next
            // cycle together with the grant.
            wire [3:0] adjusted = count - {2'd0, pending} + {3'd0, taking & taken_return};

            assign returned[j]  = return_valid & (return_index == j);
            assign full[j]      = (count == COUNT_INIT) & ~taking;
            assign effective[j] = adjusted + {3'd0, returned[j] & ~full[j]};

            assign covers_1[j] = (count != 4'd0) | returned[j];
            assign covers_2[j] = (count >= 4'd2) | (returned[j] & (count != 4'd0));
            assign covers_3[j] = (count >= 4'd3) | (returned[j] & (count >= 4'd2));
        end
    endgenerate

    wire [3:0] taken_count = effective[taken_index];
    wire       taken_1     = (taken_count != 4'd0);
    wire       taken_2     = (taken_count >= 4'd2);
    wire       taken_3     = (taken_count >= 4'd3);

    wire [7:0]  eligible;

    genvar t;

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_offer
            wire [1:0] vc     = o_vc[2*t+1:2*t];
            wire [1:0] length = o_length[2*t+1:2*t];
            wire [4:0] index  = {o_port[3*t+2:3*t], vc};

            wire pending_here = taken_valid & (taken_index == index);
            wire plain_ok     = (length == 2'd1) ? covers_1[index] : (length == 2'd2) ? covers_2[index] : covers_3[index];
            wire pending_ok   = (length == 2'd1) ? taken_1 : (length == 2'd2) ? taken_2 : taken_3;
            wire credit_ok    = pending_here ? pending_ok : plain_ok;
            wire room_ok   = ({1'b0, used_now} + {3'd0, length} <= COLUMN_DEPTH);
            wire follow_ok = ~o_follows[t] | ~refused[4*t+vc];

            assign eligible[t] = o_valid[t] & credit_ok & room_ok & (open_bit[t] | new_allowed) & follow_ok;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Arbitration
    // -----------------------------------------------------------------------

    // Priority runs from the open segment's tile, which is also the tile of
    // the last new segment, upwards and round to tile 0.
    wire [7:0] upper      = eligible & priority_mask;
    wire [7:0] pick_from  = (upper != 8'd0) ? upper : eligible;
    wire [7:0] winner_bit = pick_from & ~(pick_from - 8'd1);
    wire       granting   = (eligible != 8'd0);

    reg [2:0] winner;

    always @(*) begin
        case (winner_bit)
            8'b0000_0010: winner = 3'd1;
            8'b0000_0100: winner = 3'd2;
            8'b0000_1000: winner = 3'd3;
            8'b0001_0000: winner = 3'd4;
            8'b0010_0000: winner = 3'd5;
            8'b0100_0000: winner = 3'd6;
            8'b1000_0000: winner = 3'd7;
            default:      winner = 3'd0;
        endcase
    end

    // Fields of the winner, taken through its one-hot select
    reg [1:0] win_vc;
    reg [2:0] win_port;
    reg [1:0] win_length;
    reg       win_more;

    integer w;

    always @(*) begin
        win_vc     = 2'd0;
        win_port   = 3'd0;
        win_length = 2'd0;
        win_more   = 1'b0;
        for (w = 0; w < 8; w = w + 1) begin
            win_vc     = win_vc | ({2{winner_bit[w]}} & o_vc[2*w+:2]);
            win_port   = win_port | ({3{winner_bit[w]}} & o_port[3*w+:3]);
            win_length = win_length | ({2{winner_bit[w]}} & o_length[2*w+:2]);
            win_more   = win_more | (winner_bit[w] & o_more[w]);
        end
    end

    wire [4:0] win_index = {win_port, win_vc};

    // The open tile has the first place in the round robin, so it wins
    // exactly when it is eligible. Its length is selected from registers.
    wire open_wins   = ((eligible & open_bit) != 8'd0);
    wire new_segment = granting & ~open_wins;

    reg [1:0] open_length;

    integer o;

    always @(*) begin
        open_length = 2'd0;
        for (o = 0; o < 8; o = o + 1) begin
            open_length = open_length | ({2{open_bit[o]}} & o_length[2*o+:2]);
        end
    end

    reg [7:0] grant_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= 8'd0;
        end else begin
            grant_q <= winner_bit;
        end
    end

    assign grant = grant_q;

    // refusal flags
    wire [31:0] refused_next;

    genvar f;

    generate
        for (f = 0; f < 8; f = f + 1) begin : g_refused
            wire [3:0] decided = {4{o_valid[f]}} & (4'b0001 << o_vc[2*f+1:2*f]);

            assign refused_next[4*f+3:4*f] = (decided & {4{~winner_bit[f]}}) | (~decided & refused[4*f+3:4*f]);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            refused <= 32'd0;
        end else begin
            refused <= refused_next;
        end
    end

    // -----------------------------------------------------------------------
    // Credit counts
    // -----------------------------------------------------------------------

    // grant in this cycle on the count of the return
    reg return_taken;

    integer g;

    always @(*) begin
        return_taken = 1'b0;
        for (g = 0; g < 8; g = g + 1) begin
            return_taken = return_taken | (winner_bit[g] & ({o_port[3*g+:3], o_vc[2*g+:2]} == return_index));
        end
    end

    wire        return_full    = ((returned & full) != 32'd0);
    wire [31:0] count_overflow = returned & full & {32{~return_taken}};

    always @(posedge clk) begin
        if (!rst_n) begin
            taken_valid  <= 1'b0;
            taken_index  <= 5'd0;
            taken_length <= 2'd0;
            taken_return <= 1'b0;
            taken_place  <= 3'd0;
        end else begin
            taken_valid  <= granting;
            taken_index  <= win_index;
            taken_length <= win_length;
            taken_return <= return_full & return_taken;
            taken_place  <= reserve_now;
        end
    end

    wire credit_clk;

    mcr_clock_gate u_credit_gate (
        .clk       (clk),
        .enable    (return_valid | taken_valid),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (credit_clk)
    );

    genvar n;

    generate
        for (n = 0; n < 32; n = n + 1) begin : g_count
            always @(posedge credit_clk) begin
                if (!rst_n) begin
                    credit[n] <= COUNT_INIT;
                end else begin
                    credit[n] <= effective[n];
                end
            end
        end
    endgenerate

    reg overflow_flag;

    always @(posedge clk) begin
        if (!rst_n) begin
            overflow_flag <= 1'b0;
        end else if (|count_overflow) begin
            overflow_flag <= 1'b1;
        end
    end

    assign credit_overflow = overflow_flag;

    // -----------------------------------------------------------------------
    // Room and segments
    // -----------------------------------------------------------------------

    wire       leave;
    wire [1:0] write_valid;

    // The open segment grows by the open tile's length when it wins. A new
    // segment starts with the winner's length, and its earlier segment has
    // ended, so no flit arrives for it in the same cycle.
    wire [1:0] add_0  = (open_wins & ~open_segment) ? open_length : 2'd0;
    wire [1:0] add_1  = (open_wins & open_segment) ? open_length : 2'd0;
    wire       grow_0 = new_segment & open_segment;
    wire       grow_1 = new_segment & ~open_segment;

    // Sums are formed for every length from registers, and the late
    // arrivals and col_ready only select one.
    reg [3:0] used_next;
    reg [3:0] pending_next_0;
    reg [3:0] pending_next_1;

    always @(*) begin
        case ({taken_flits, leave})
            3'b00_1: used_next = used - 4'd1;
            3'b01_0: used_next = used + 4'd1;
            3'b01_1: used_next = used;
            3'b10_0: used_next = used + 4'd2;
            3'b10_1: used_next = used + 4'd1;
            3'b11_0: used_next = used + 4'd3;
            3'b11_1: used_next = used + 4'd2;
            default: used_next = used;
        endcase
    end

    always @(*) begin
        case ({add_0, write_valid[0]})
            3'b00_1: pending_next_0 = segment_pending[0] - 4'd1;
            3'b01_0: pending_next_0 = segment_pending[0] + 4'd1;
            3'b01_1: pending_next_0 = segment_pending[0];
            3'b10_0: pending_next_0 = segment_pending[0] + 4'd2;
            3'b10_1: pending_next_0 = segment_pending[0] + 4'd1;
            3'b11_0: pending_next_0 = segment_pending[0] + 4'd3;
            3'b11_1: pending_next_0 = segment_pending[0] + 4'd2;
            default: pending_next_0 = segment_pending[0];
        endcase
    end

    always @(*) begin
        case ({add_1, write_valid[1]})
            3'b00_1: pending_next_1 = segment_pending[1] - 4'd1;
            3'b01_0: pending_next_1 = segment_pending[1] + 4'd1;
            3'b01_1: pending_next_1 = segment_pending[1];
            3'b10_0: pending_next_1 = segment_pending[1] + 4'd2;
            3'b10_1: pending_next_1 = segment_pending[1] + 4'd1;
            3'b11_0: pending_next_1 = segment_pending[1] + 4'd3;
            3'b11_1: pending_next_1 = segment_pending[1] + 4'd2;
            default: pending_next_1 = segment_pending[1];
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            used    <= 4'd0;
            reserve <= 3'd0;
            hold    <= 2'd0;
        end else begin
            used    <= used_next;
            reserve <= reserve_now;
            if (granting) begin
                hold <= win_more ? 2'd3 : 2'd0;
            end else if (held) begin
                hold <= hold - 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            open_segment  <= 1'b0;
            open_bit      <= 8'd0;
            priority_mask <= 8'hFF;
        end else if (new_segment) begin
            open_segment  <= ~open_segment;
            open_bit      <= winner_bit;
            priority_mask <= ~(winner_bit - 8'd1);
        end
    end

    // A new segment starts at the next place to reserve, after every place
    // of the segment that it closes.
    always @(posedge clk) begin
        if (!rst_n) begin
            segment_tile[0]    <= 3'd0;
            segment_pending[0] <= 4'd0;
            segment_index[0]   <= 3'd0;
        end else begin
            if (grow_0) begin
                segment_tile[0]    <= winner;
                segment_pending[0] <= {2'd0, win_length};
                segment_index[0]   <= reserve_now;
            end else begin
                segment_pending[0] <= pending_next_0;
                segment_index[0]   <= segment_index[0] + {2'd0, write_valid[0]};
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            segment_tile[1]    <= 3'd0;
            segment_pending[1] <= 4'd0;
            segment_index[1]   <= 3'd0;
        end else begin
            if (grow_1) begin
                segment_tile[1]    <= winner;
                segment_pending[1] <= {2'd0, win_length};
                segment_index[1]   <= reserve_now;
            end else begin
                segment_pending[1] <= pending_next_1;
                segment_index[1]   <= segment_index[1] + {2'd0, write_valid[1]};
            end
        end
    end

    // -----------------------------------------------------------------------
    // Steering into the buffer
    // -----------------------------------------------------------------------

    wire [1:0] write_pending;

    assign write_pending[0] = (segment_pending[0] != 4'd0);
    assign write_pending[1] = (segment_pending[1] != 4'd0);
    assign write_valid[0]   = write_pending[0] & switch_valid[segment_tile[0]];
    assign write_valid[1]   = write_pending[1] & switch_valid[segment_tile[1]];

    wire [FLIT_WIDTH-1:0] flit_0 = switch_flit[FLIT_WIDTH*segment_tile[0] +: FLIT_WIDTH];
    wire [FLIT_WIDTH-1:0] flit_1 = switch_flit[FLIT_WIDTH*segment_tile[1] +: FLIT_WIDTH];

    // The tags of a grant's places are written in the next cycle, from the
    // registered grant. A tag is read only when its flit leaves, at least
    // three cycles after the grant.
    wire [COLUMN_DEPTH-1:0] tag_write;

    genvar p;

    generate
        for (p = 0; p < COLUMN_DEPTH; p = p + 1) begin : g_place
            wire [2:0] distance = p[2:0] - taken_place;

            assign tag_write[p] = ({1'b0, distance} < {2'b00, taken_flits});
        end
    endgenerate

    wire [4:0]            out_tag;
    wire [FLIT_WIDTH-1:0] out_flit;

    mcr_column_buffer #(
        .COLUMN_DEPTH (COLUMN_DEPTH),
        .FLIT_WIDTH   (FLIT_WIDTH),
        .TAG_WIDTH    (5)
    ) u_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .tag_write     (tag_write),
        .tag_value     (taken_index),
        .write_pending (write_pending),
        .write_valid   (write_valid),
        .write_index   ({segment_index[1], segment_index[0]}),
        .write_flit    ({flit_1, flit_0}),
        .col_ready     (col_ready),
        .leave         (leave),
        .out_valid     (col_valid),
        .out_tag       (out_tag),
        .out_flit      (out_flit)
    );

    assign col_data   = out_flit[127:0];
    assign col_head   = out_flit[128];
    assign col_tail   = out_flit[129];
    assign col_poison = out_flit[130];
    assign col_port   = out_tag[4:2];
    assign col_vc     = out_tag[1:0];

endmodule
