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
    output [7:0]     grant,
    output [7:0]     defer,
    output [7:0]     wake,

    // column input, merged from the eight switch input registers
    input            column_valid,
    input  [130:0]   column_flit,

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

    // slots, tags and output register of the buffer, held in a tile
    output [7:0]     fifo_write,
    output [130:0]   fifo_in,
    output [2:0]     fifo_read,
    output           fifo_empty,
    output           fifo_load,
    output [7:0]     fifo_tag_write,
    output [4:0]     fifo_tag_in,
    input  [130:0]   fifo_out,
    input  [4:0]     fifo_tag_out,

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

    always @(posedge clk) begin
        if (!rst_n) begin
            o_valid   <= 8'd0;
            o_vc      <= 16'd0;
            o_port    <= 24'd0;
            o_length  <= 16'd0;
            o_follows <= 8'd0;
        end else begin
            o_valid   <= offer_valid;
            o_vc      <= offer_vc;
            o_port    <= offer_port;
            o_length  <= offer_length;
            o_follows <= offer_follows;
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

    // After a grant of length L the column is busy for L - 1 cycles, so the
    // packets granted here reach the column one after the other.
    reg [1:0]  busy;
    wire       column_free = (busy == 2'd0);

    // Round robin from the tile after the last one granted, kept as the
    // mask of the tiles above it.
    reg [7:0]  priority_mask;

    // Holder and waiting tiles
    reg [7:0]  holder;
    reg [1:0]  turn;
    reg [7:0]  waiting;
    reg [3:0]  tick;
    reg [3:0]  age [0:7];
    reg        tight;
    reg [7:0]  oldest;

    // A VC is pending here while its last offer here, other than a refused
    // follower, was refused with credit for its packet. A tile refused
    // here for credit with no VC pending is held: only a credit return can
    // serve it. When every oldest waiter of a tight column is held, the
    // column is not kept idle for them. A held tile that has waited 8
    // steps reserves its port and VC until it is granted, so the returned
    // credits gather for it. An oldest waiter of a tight column refused
    // for room alone, and the owner refused while it has its credit, is
    // locked, and only it is granted until it is served, so the freed
    // places gather for it.
    reg  [7:0]  short_valid;
    reg  [31:0] pending;
    reg         strict;
    reg         reserve_valid;
    reg  [4:0]  reserve_index;
    reg  [7:0]  reserve_owner;
    reg  [7:0]  lock;
    wire [7:0]  room_short;
    wire [7:0]  pending_tile;
    wire [7:0]  offered_ok;
    wire [7:0]  reserved_hit;
    wire [7:0]  owner_offer;

    genvar m;

    generate
        for (m = 0; m < 8; m = m + 1) begin : g_pending_tile
            assign pending_tile[m] = (pending[4*m+3:4*m] != 4'd0);
        end
    endgenerate

    wire [7:0] held = short_valid & ~pending_tile;

    // -----------------------------------------------------------------------
    // Eligibility
    // -----------------------------------------------------------------------

    // The count register takes a grant one cycle late, so the count that
    // an offer sees is formed here from the register, the pending grant and
    // this cycle's return. Each offer then selects only the two-bit level
    // of its count, saturated at 3, since no packet is longer.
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
    wire [3:0]  effective [0:31];
    wire [1:0]  level     [0:31];

    wire refilled = (taken_length == 2'd1) & taken_return;

    genvar j;

    generate
        for (j = 0; j < 32; j = j + 1) begin : g_count_now
            wire       taking  = taken_valid & (taken_index == j);
            wire [1:0] pending = taking ? taken_length : 2'd0;
            wire [3:0] count   = credit[j];

            // A return to a count that is already at CREDIT_INIT is
            // dropped, unless a grant takes from the same count in this
            // cycle. Then both apply, and the return is added in the next
            // cycle together with the grant. A one-flit grant that carries
            // such a return leaves its count at CREDIT_INIT, so the count
            // is still full for a return in that next cycle.
            wire [3:0] adjusted = count - {2'd0, pending} + {3'd0, taking & taken_return};

            assign returned[j]  = return_valid & (return_index == j);
            assign full[j]      = (count == COUNT_INIT) & (~taking | refilled);
            assign effective[j] = adjusted + {3'd0, returned[j] & ~full[j]};

            // A full count that drops its return is still at 3 or above.
            assign level[j] = {effective[j][3] | effective[j][2] | effective[j][1], effective[j][3] | effective[j][2] | effective[j][0]};
        end
    endgenerate

    // Room for each length, formed once for the eight offers
    wire [3:0] room;

    assign room[0] = 1'b1;
    assign room[1] = (used_now <= COLUMN_DEPTH - 1);
    assign room[2] = (used_now <= COLUMN_DEPTH - 2);
    assign room[3] = (used_now <= COLUMN_DEPTH - 3);

    wire [7:0]  eligible;
    wire [7:0]  credit_short;
    wire [7:0]  follower_refused;

    genvar t;

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_offer
            wire [1:0] vc     = o_vc[2*t+1:2*t];
            wire [1:0] length = o_length[2*t+1:2*t];
            wire [4:0] index  = {o_port[3*t+2:3*t], vc};
            wire [3:0] denied = refused[4*t+3:4*t];

            wire credit_ok = (level[index] >= length);
            wire room_ok   = room[length];
            wire follow_ok = ~o_follows[t] | ~denied[vc];

            // Credit reserved for an older tile counts as no credit
            assign offered_ok[t] = o_valid[t] & follow_ok & credit_ok & ~reserved_hit[t];

            wire   reserved_index      = reserve_valid & (index == reserve_index);

            assign reserved_hit[t]     = reserved_index & ~reserve_owner[t];
            assign owner_offer[t]      = reserved_index & reserve_owner[t];
            assign eligible[t]         = o_valid[t] & credit_ok & room_ok & column_free & follow_ok & ~reserved_hit[t];
            assign credit_short[t]     = o_valid[t] & follow_ok & (~credit_ok | reserved_hit[t]);
            assign follower_refused[t] = o_valid[t] & ~follow_ok;
            assign room_short[t]       = o_valid[t] & follow_ok & credit_ok & ~reserved_hit[t] & column_free & ~room_ok;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Arbitration
    // -----------------------------------------------------------------------

    // A waiting tile counts as a waiter only while it offers here, within
    // the current or the previous step of 16 cycles, so that a tile whose
    // VC is deferred and that has nothing else for this column holds no
    // turn, while another VC of it that keeps offering does.
    reg  [7:0] seen;
    reg  [7:0] seen_before;
    wire [7:0] deferred_tile = ~(seen | seen_before);
    wire [7:0] waiter = waiting & ~deferred_tile;

    // A tight column ends the holder's turn after 2 grants, but still grants
    // the holder a VC that was refused here with credit, so every VC of
    // the tile that waits here is served in the same turn. A lock stops
    // that too.
    wire [7:0] pending_offer;

    genvar h;

    generate
        for (h = 0; h < 8; h = h + 1) begin : g_pending_offer
            assign pending_offer[h] = pending[4*h + o_vc[2*h+1:2*h]];
        end
    endgenerate

    wire       turn_open    = (~tight & (lock == 8'd0)) | (turn < 2'd2);
    wire [7:0] holder_open  = {8{turn_open}} | (pending_offer & {8{lock == 8'd0}});
    wire       holder_first = ((holder & eligible & holder_open) != 8'd0);
    wire [7:0] waiter_eligible = eligible & waiter;

    wire [7:0] oldest_eligible = eligible & oldest;
    wire [7:0] others          = (waiter_eligible != 8'd0) ? waiter_eligible : eligible;

    wire [7:0] candidates = holder_first ? (holder & eligible) :
                            (lock != 8'd0) ? (lock & eligible) :
                            !tight ? others :
                            (oldest_eligible != 8'd0) ? oldest_eligible :
                            strict ? 8'd0 : others;

    wire [7:0] upper      = candidates & priority_mask;
    wire [7:0] pick_from  = (upper != 8'd0) ? upper : candidates;
    wire [7:0] winner_bit = pick_from & ~(pick_from - 8'd1);
    wire       granting   = (candidates != 8'd0);

    // Fields of the winner, taken through its one-hot select
    reg [1:0] win_vc;
    reg [2:0] win_port;
    reg [1:0] win_length;

    integer w;

    always @(*) begin
        win_vc     = 2'd0;
        win_port   = 3'd0;
        win_length = 2'd0;
        for (w = 0; w < 8; w = w + 1) begin
            win_vc     = win_vc | ({2{winner_bit[w]}} & o_vc[2*w+:2]);
            win_port   = win_port | ({3{winner_bit[w]}} & o_port[3*w+:3]);
            win_length = win_length | ({2{winner_bit[w]}} & o_length[2*w+:2]);
        end
    end

    wire [4:0] win_index = {win_port, win_vc};

    reg [7:0] grant_q;
    reg [7:0] defer_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= 8'd0;
            defer_q <= 8'd0;
        end else begin
            grant_q <= winner_bit;
            defer_q <= credit_short;
        end
    end

    assign grant = grant_q;
    assign defer = defer_q;

    // refusal flags and pending marks
    wire [31:0] refused_next;
    wire [31:0] pending_next;

    genvar f;

    generate
        for (f = 0; f < 8; f = f + 1) begin : g_refused
            wire [3:0] decided = {4{o_valid[f]}} & (4'b0001 << o_vc[2*f+1:2*f]);

            assign refused_next[4*f+3:4*f] = (decided & {4{~winner_bit[f]}}) | (~decided & refused[4*f+3:4*f]);

            // A follower refused with its leader leaves the mark as it is
            wire [3:0] led = decided & {4{~follower_refused[f]}};

            assign pending_next[4*f+3:4*f] = (led & {4{offered_ok[f]}} & {4{~winner_bit[f]}}) | (~led & pending[4*f+3:4*f]);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            refused <= 32'd0;
            pending <= 32'd0;
        end else begin
            refused <= refused_next;
            pending <= pending_next;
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
    // Room, busy spacing and round robin
    // -----------------------------------------------------------------------

    wire leave;

    // Sums are formed for every length from registers, and col_ready only
    // selects one.
    reg [3:0] used_next;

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

    always @(posedge clk) begin
        if (!rst_n) begin
            used    <= 4'd0;
            reserve <= 3'd0;
        end else begin
            used    <= used_next;
            reserve <= reserve_now;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 2'd0;
        end else if (granting) begin
            busy <= win_length - 2'd1;
        end else if (!column_free) begin
            busy <= busy - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            priority_mask <= 8'hFF;
        end else if (granting) begin
            priority_mask <= ~({winner_bit[6:0], 1'b0} - 8'd1);
        end
    end

    // -----------------------------------------------------------------------
    // Holder, waiting tiles and deferred VCs
    // -----------------------------------------------------------------------

    wire [7:0] marked      = o_valid & ~winner_bit & ~follower_refused;
    wire       holder_won  = ((winner_bit & holder) != 8'd0);
    wire       waiter_won  = ((winner_bit & waiting) != 8'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            holder <= 8'h80;
            turn   <= 2'd2;
        end else if (granting) begin
            holder <= winner_bit;
            if (holder_won) begin
                turn <= 2'd2;
            end else begin
                turn <= waiter_won ? 2'd1 : 2'd2;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 8'd0;
        end else begin
            waiting <= (waiting | marked) & ~winner_bit;
        end
    end

    // Ages count in steps of 16 cycles
    always @(posedge clk) begin
        if (!rst_n) begin
            tick <= 4'd0;
        end else begin
            tick <= tick + 4'd1;
        end
    end

    genvar a;

    generate
        for (a = 0; a < 8; a = a + 1) begin : g_age
            always @(posedge clk) begin
                if (!rst_n || winner_bit[a] || !waiting[a]) begin
                    age[a] <= 4'd0;
                end else if (tick == 4'd15 && age[a] != 4'd15) begin
                    age[a] <= age[a] + 4'd1;
                end
            end
        end
    endgenerate

    // A record per tile refused here for credit: the port and VC, cleared by
    // a return to it, which wakes the tile. A second refusal for credit while
    // the record stands, which only another VC of the tile can make, turns
    // it into one that any return clears.
    reg [4:0] short_index [0:7];
    reg [7:0] short_any;

    always @(posedge clk) begin
        if (!rst_n) begin
            seen        <= 8'd0;
            seen_before <= 8'd0;
        end else if (tick == 4'd15) begin
            seen        <= o_valid;
            seen_before <= seen;
        end else begin
            seen        <= seen | o_valid;
        end
    end

    wire [7:0] woken;

    genvar r;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_short
            wire [4:0] index = {o_port[3*r+:3], o_vc[2*r+:2]};
            wire       same  = (short_index[r] == return_index);

            assign woken[r] = short_valid[r] & return_valid & (short_any[r] | same);

            always @(posedge clk) begin
                if (!rst_n) begin
                    short_valid[r] <= 1'b0;
                    short_index[r] <= 5'd0;
                    short_any[r]   <= 1'b0;
                end else if (credit_short[r]) begin
                    short_valid[r] <= 1'b1;
                    short_index[r] <= index;
                    short_any[r]   <= short_valid[r] & ~woken[r];
                end else if (woken[r]) begin
                    short_valid[r] <= 1'b0;
                    short_any[r]   <= 1'b0;
                end
            end
        end
    endgenerate

    reg [7:0] wake_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            wake_q <= 8'd0;
        end else begin
            wake_q <= woken;
        end
    end

    assign wake = wake_q;

    // The column is tight when the oldest waiter's age reaches the step
    // that leaves 21 cycles for each waiter, and for the holder's last turn,
    // within the wait limit. Both terms are registered, so they follow the
    // waiting tiles one cycle late.
    reg [3:0] waiters;
    reg [3:0] age_max;
    reg [7:0] oldest_age;

    integer q;

    always @(*) begin
        waiters = 4'd0;
        age_max = 4'd0;
        for (q = 0; q < 8; q = q + 1) begin
            waiters = waiters + {3'd0, waiter[q]};
            if (waiter[q] && (age[q] > age_max)) begin
                age_max = age[q];
            end
        end
        for (q = 0; q < 8; q = q + 1) begin
            oldest_age[q] = (age[q] == age_max);
        end
    end

    // The held tile of the lowest number that has waited 8 steps takes the
    // reservation when none stands, with the port and VC of its refusal
    // record. The owner keeps it until it is granted on that port and VC,
    // whatever else refuses it or grants it in the meantime.
    wire [7:0] oldest_now  = waiter & oldest_age;
    wire [7:0] held_long   = {age[7][3], age[6][3], age[5][3], age[4][3], age[3][3], age[2][3], age[1][3], age[0][3]} &
                             waiting & held;
    wire [7:0] first_held  = held_long & ~(held_long - 8'd1);
    wire       owner_served = ((winner_bit & owner_offer) != 8'd0);
    reg  [4:0] first_index;

    integer o;

    always @(*) begin
        first_index = 5'd0;
        for (o = 0; o < 8; o = o + 1) begin
            first_index = first_index | ({5{first_held[o]}} & short_index[o]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tight  <= 1'b0;
            oldest <= 8'd0;
        end else begin
            case (waiters)
                4'd0:    tight <= 1'b0;
                4'd1:    tight <= (age_max >= 4'd8);
                4'd2:    tight <= (age_max >= 4'd7);
                4'd3:    tight <= (age_max >= 4'd5);
                4'd4:    tight <= (age_max >= 4'd4);
                4'd5:    tight <= (age_max >= 4'd3);
                4'd6:    tight <= (age_max >= 4'd1);
                default: tight <= 1'b1;
            endcase
            oldest <= oldest_now;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            strict        <= 1'b1;
            reserve_valid <= 1'b0;
            reserve_index <= 5'd0;
            reserve_owner <= 8'd0;
        end else begin
            strict        <= ((oldest_now & ~held) != 8'd0);
            if (owner_served) begin
                reserve_valid <= 1'b0;
            end else if (!reserve_valid) begin
                reserve_valid <= (first_held != 8'd0);
                reserve_index <= first_index;
                reserve_owner <= first_held;
            end
        end
    end

    // The owner refused on its reserved port and VC while it has the credit
    // is locked as well, whatever refused it, so that nothing else takes the
    // column until it is served.
    wire [7:0] owner_refused = owner_offer & offered_ok & ~winner_bit;
    wire [7:0] lock_new      = (tight ? (room_short & oldest) : 8'd0) | owner_refused;

    always @(posedge clk) begin
        if (!rst_n) begin
            lock <= 8'd0;
        end else if (lock != 8'd0) begin
            lock <= lock & waiting & ~held & ~winner_bit;
        end else begin
            lock <= lock_new & ~(lock_new - 8'd1);
        end
    end

    // -----------------------------------------------------------------------
    // Column buffer
    // -----------------------------------------------------------------------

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
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .tag_write      (tag_write),
        .tag_value      (taken_index),
        .write_valid    (column_valid),
        .write_flit     (column_flit),
        .fifo_write     (fifo_write),
        .fifo_in        (fifo_in),
        .fifo_read      (fifo_read),
        .fifo_empty     (fifo_empty),
        .fifo_load      (fifo_load),
        .fifo_tag_write (fifo_tag_write),
        .fifo_tag_in    (fifo_tag_in),
        .fifo_out       (fifo_out),
        .fifo_tag_out   (fifo_tag_out),
        .col_ready      (col_ready),
        .leave          (leave),
        .out_valid      (col_valid),
        .out_tag        (out_tag),
        .out_flit       (out_flit)
    );

    assign col_data   = out_flit[127:0];
    assign col_head   = out_flit[128];
    assign col_tail   = out_flit[129];
    assign col_poison = out_flit[130];
    assign col_port   = out_tag[4:2];
    assign col_vc     = out_tag[1:0];

endmodule
