// ============================================================================
// mcr_grant_stage.v    Request queues and offers of one tile
// ============================================================================

module mcr_grant_stage (
    input         clk,
    input         rst_n,
    input         scan_en,

    // requests from the tile pins
    input  [3:0]  request_valid,
    input  [3:0]  request_tag,
    input  [23:0] request_port,
    input  [7:0]  request_length,

    // offer to the column slices
    output [7:0]  offer_valid,
    output [1:0]  offer_vc,
    output [2:0]  offer_port,
    output [1:0]  offer_length,
    output        offer_follows,

    // grant, deferral and wake from the column slices, ORed over the columns
    input         grant_in,
    input         defer_in,
    input         wake_in,
    output [1:0]  grant_vc,

    // route queue push
    output        route_push,
    output [2:0]  route_column,

    output        request_error
);

    // -----------------------------------------------------------------------
    // Result of the offer made three cycles earlier
    // -----------------------------------------------------------------------

    reg       result_valid;
    reg       result_granted;
    reg       result_defer;
    reg       wake;
    reg [1:0] result_vc;
    reg [2:0] result_column;

    wire [3:0] result_select = {4{result_valid}} & (4'b0001 << result_vc);
    wire [3:0] pop           = result_select & {4{result_granted}};
    wire [3:0] refused_now   = result_select & {4{~result_granted}};

    // -----------------------------------------------------------------------
    // Request queues
    // -----------------------------------------------------------------------

    wire [7:0] candidate_entry [0:3];
    wire [3:0] tag_error;
    wire [3:0] overflow;
    wire [3:0] candidate;
    wire [3:0] follows;
    wire [3:0] offer_select;
    wire [3:0] deferred_vc;

    // Offers are spaced by their length over all VCs, so a tile's granted
    // branches follow each other without a gap and never overlap.
    reg  [1:0] pace;
    wire       paced = (pace == 2'd0);

    genvar v;

    generate
        for (v = 0; v < 4; v = v + 1) begin : g_vc
            reg [2:0]  count_q;
            reg [1:0]  flight_q;
            reg [1:0]  tail;
            reg [1:0]  candidate_place;
            reg        retrying;
            reg        deferring;
            reg        last_tag;
            wire [7:0] entry [0:3];

            wire [7:0] request = {request_port[6*v+5:6*v], request_length[2*v+1:2*v]};

            wire queue_full = (count_q == 3'd4) & ~pop[v];
            wire push       = request_valid[v] & ~queue_full;

            assign tag_error[v] = request_valid[v] & (request_tag[v] == last_tag);
            assign overflow[v]  = request_valid[v] & queue_full;

            // The queue is a ring of four entries. A push goes behind the
            // last entry, which is also the place of the head when a full
            // queue pops in the same cycle.
            wire [7:0] request_reset = request & {8{rst_n}};

            genvar i;

            for (i = 0; i < 4; i = i + 1) begin : g_entry
                wire      entry_clk;
                reg [7:0] value;

                mcr_clock_gate u_entry_gate (
                    .clk       (clk),
                    .enable    (push & (tail == i)),
                    .rst_n     (rst_n),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clk)
                );

                always @(posedge entry_clk) begin
                    value <= request_reset;
                end

                assign entry[i] = value;
            end

            // Candidate is entry f for f offers in flight, and an offer
            // whose grant arrives in this cycle is no longer in flight. The
            // queue pops at the end of the cycle, so before the pop the
            // candidate still sits flight_q places behind the head.
            wire [1:0] f = flight_q - {1'b0, pop[v]};

            // The candidate's place is kept in a register, since the offer
            // crosses the block from it. It moves on with an offer and back
            // with a refusal, and a grant pops the head under it.
            wire [1:0] place_back = candidate_place - 2'd1;

            wire [7:0] entry_f     = entry[candidate_place];
            wire [2:0] column_back = entry[place_back][7:5];

            wire same_back = (entry_f[7:5] == column_back);

            assign candidate_entry[v] = entry_f;
            assign deferred_vc[v]     = deferring;
            assign follows[v]         = (f != 2'd0);

            // A refusal that arrives in this cycle stops the VC at once, as
            // if it had been applied before the choice.
            assign candidate[v] = paced & ~retrying & ~deferring & ~refused_now[v] & ({1'b0, flight_q} < count_q) & (f != 2'd3) & ((f == 2'd0) | same_back);

            wire [1:0] flight_next = flight_q + {1'b0, offer_select[v]} - {1'b0, result_select[v]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    count_q         <= 3'd0;
                    flight_q        <= 2'd0;
                    tail            <= 2'd0;
                    candidate_place <= 2'd0;
                    retrying        <= 1'b0;
                    deferring       <= 1'b0;
                    last_tag        <= 1'b0;
                end else begin
                    count_q         <= count_q + {2'd0, push} - {2'd0, pop[v]};
                    flight_q        <= flight_next;
                    tail            <= tail + {1'b0, push};
                    candidate_place <= candidate_place + {1'b0, offer_select[v]} - {1'b0, refused_now[v]};
                    retrying        <= (retrying | refused_now[v]) & (flight_next != 2'd0);
                    // A refusal for credit holds the VC back until a slice
                    // wakes the tile, and a wake in the same cycle wins.
                    deferring       <= (deferring | (refused_now[v] & result_defer)) & ~wake;
                    if (request_valid[v]) begin
                        last_tag <= request_tag[v];
                    end
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // VCs passed over at a column
    // -----------------------------------------------------------------------

    // A VC refused at a column with credit for its packet waits there. When
    // the tile is then granted at that column for another VC, the waiting
    // VC is passed over, and from then on no VC of the tile that is not
    // passed over offers to that column until the passed VCs are granted.
    // The tile's next grants there therefore go to passed VCs. A refusal
    // for credit ends the wait.
    reg  [3:0] wait_valid;
    reg  [2:0] wait_column [0:3];
    reg  [3:0] passed;
    reg  [7:0] passed_columns;
    wire [3:0] passed_next;
    wire [3:0] wait_valid_next;
    wire [2:0] wait_column_next [0:3];
    wire [7:0] passed_columns_next;
    wire [3:0] blocked;

    genvar u;

    generate
        for (u = 0; u < 4; u = u + 1) begin : g_pass
            wire mine     = result_valid & (result_vc == u);
            wire other    = result_valid & result_granted & (result_vc != u) & (result_column == wait_column[u]);
            wire refusal  = mine & ~result_granted;

            // A deferred VC's follower is refused without a deferral, and
            // does not start a wait.
            wire stays = ~deferred_vc[u];

            assign wait_valid_next[u]  = stays & (mine ? (refusal & ~result_defer) : wait_valid[u]);
            assign wait_column_next[u] = refusal ? result_column : wait_column[u];
            assign passed_next[u]      = stays & (mine ? (refusal & ~result_defer & passed[u] & (result_column == wait_column[u])) :
                                                  (passed[u] | (wait_valid[u] & other)));

            assign blocked[u] = ~passed[u] & passed_columns[candidate_entry[u][7:5]];
        end
    endgenerate

    assign passed_columns_next = ({8{passed_next[0]}} & (8'b0000_0001 << wait_column_next[0])) |
                                 ({8{passed_next[1]}} & (8'b0000_0001 << wait_column_next[1])) |
                                 ({8{passed_next[2]}} & (8'b0000_0001 << wait_column_next[2])) |
                                 ({8{passed_next[3]}} & (8'b0000_0001 << wait_column_next[3]));

    integer x;

    always @(posedge clk) begin
        if (!rst_n) begin
            wait_valid     <= 4'd0;
            passed         <= 4'd0;
            passed_columns <= 8'd0;
            for (x = 0; x < 4; x = x + 1) begin
                wait_column[x] <= 3'd0;
            end
        end else begin
            wait_valid     <= wait_valid_next;
            passed         <= passed_next;
            passed_columns <= passed_columns_next;
            for (x = 0; x < 4; x = x + 1) begin
                wait_column[x] <= wait_column_next[x];
            end
        end
    end

    wire [3:0] open = candidate & ~blocked;

    // -----------------------------------------------------------------------
    // Offer, round robin over the VCs
    // -----------------------------------------------------------------------

    reg [1:0] last_vc;
    reg [2:0] last_column;
    reg [1:0] skipped;
    reg       run_granted;

    // A VC whose candidate goes to the column of the tile's last grant is
    // taken first, and otherwise one whose candidate goes to the next
    // column, so the tile moves from column to column with its packets and
    // a VC that lags another catches up with it. The preference passes
    // over the VC whose turn it is once, and up to three times in a row
    // while the tile's offers are granted.
    wire [2:0] next_column = last_column + 3'd1;
    wire [3:0] same_column;
    wire [3:0] next_same;

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_same_column
            assign same_column[s] = open[s] & (candidate_entry[s][7:5] == last_column);
            assign next_same[s]   = open[s] & (candidate_entry[s][7:5] == next_column);
        end
    endgenerate

    wire [3:0] near      = (same_column != 4'd0) ? same_column : next_same;
    wire       may_skip  = (skipped == 2'd0) | (run_granted & (skipped != 2'd3));
    wire [3:0] preferred = ((near != 4'd0) && may_skip) ? near : open;

    always @(posedge clk) begin
        if (!rst_n) begin
            run_granted <= 1'b0;
        end else if (result_valid) begin
            run_granted <= result_granted;
        end
    end

    wire [1:0] start   = last_vc + 2'd1;
    wire [3:0] rotated = (start == 2'd0) ? preferred : (start == 2'd1) ? {preferred[0], preferred[3:1]} : (start == 2'd2) ? {preferred[1:0], preferred[3:2]} : {preferred[2:0], preferred[3]};
    wire [3:0] turn    = (start == 2'd0) ? open : (start == 2'd1) ? {open[0], open[3:1]} : (start == 2'd2) ? {open[1:0], open[3:2]} : {open[2:0], open[3]};
    wire [1:0] pick    = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : 2'd3;
    wire [1:0] first   = turn[0] ? 2'd0 : turn[1] ? 2'd1 : turn[2] ? 2'd2 : 2'd3;
    wire       any     = |rotated;
    wire [1:0] chosen  = start + pick;

    // The offer crosses the block, so it is formed from a one-hot choice
    // and each VC's column decoded beforehand, not from the encoded VC.
    // A VC is chosen when it is preferred and no VC before it in the round
    // robin from start is.
    wire [3:0] choice;

    genvar r;

    generate
        for (r = 0; r < 4; r = r + 1) begin : g_choice
            localparam [1:0] INDEX = r;

            wire [1:0] place = INDEX - start;
            wire [2:0] ahead;

            assign ahead[0]  = (place > 2'd0) & preferred[(r + 3) % 4];
            assign ahead[1]  = (place > 2'd1) & preferred[(r + 2) % 4];
            assign ahead[2]  = (place > 2'd2) & preferred[(r + 1) % 4];
            assign choice[r] = preferred[r] & ~|ahead;
        end
    endgenerate

    assign offer_select = choice;

    // Without an offer the payload is that of the last VC, as the encoded
    // choice gave it.
    wire [3:0] payload = choice | ({4{~any}} & (4'b0001 << last_vc));

    wire [7:0] chosen_entry = candidate_entry[chosen];
    wire [7:0] column_hot [0:3];

    generate
        for (r = 0; r < 4; r = r + 1) begin : g_column_hot
            assign column_hot[r] = {8{choice[r]}} & (8'b0000_0001 << candidate_entry[r][7:5]);
        end
    endgenerate

    assign offer_valid   = column_hot[0] | column_hot[1] | column_hot[2] | column_hot[3];
    assign offer_vc      = {payload[2] | payload[3], payload[1] | payload[3]};
    assign offer_port    = ({3{payload[0]}} & candidate_entry[0][4:2]) | ({3{payload[1]}} & candidate_entry[1][4:2]) |
                           ({3{payload[2]}} & candidate_entry[2][4:2]) | ({3{payload[3]}} & candidate_entry[3][4:2]);
    assign offer_length  = ({2{payload[0]}} & candidate_entry[0][1:0]) | ({2{payload[1]}} & candidate_entry[1][1:0]) |
                           ({2{payload[2]}} & candidate_entry[2][1:0]) | ({2{payload[3]}} & candidate_entry[3][1:0]);
    assign offer_follows = |(payload & follows);

    always @(posedge clk) begin
        if (!rst_n) begin
            last_vc <= 2'd3;
            skipped <= 2'd0;
        end else if (any) begin
            // A VC passed over for the last grant's column keeps its turn
            if (pick == first) begin
                last_vc <= chosen;
            end
            skipped <= (pick != first) ? skipped + 2'd1 : 2'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_column <= 3'd0;
        end else if (result_valid && result_granted) begin
            last_column <= result_column;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pace <= 2'd0;
        end else if (any) begin
            pace <= chosen_entry[1:0] - 2'd1;
        end else if (!paced) begin
            pace <= pace - 2'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Offers in flight
    // -----------------------------------------------------------------------

    reg       flight_valid_1;
    reg [1:0] flight_vc_1;
    reg [2:0] flight_column_1;
    reg       flight_valid_2;
    reg [1:0] flight_vc_2;
    reg [2:0] flight_column_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            flight_valid_1  <= 1'b0;
            flight_vc_1     <= 2'd0;
            flight_column_1 <= 3'd0;
            flight_valid_2  <= 1'b0;
            flight_vc_2     <= 2'd0;
            flight_column_2 <= 3'd0;
            result_valid    <= 1'b0;
            result_granted  <= 1'b0;
            result_defer    <= 1'b0;
            wake            <= 1'b0;
            result_vc       <= 2'd0;
            result_column   <= 3'd0;
        end else begin
            flight_valid_1  <= any;
            flight_vc_1     <= chosen;
            flight_column_1 <= chosen_entry[7:5];
            flight_valid_2  <= flight_valid_1;
            flight_vc_2     <= flight_vc_1;
            flight_column_2 <= flight_column_1;
            result_valid    <= flight_valid_2;
            result_granted  <= flight_valid_2 & grant_in;
            result_defer    <= flight_valid_2 & defer_in;
            wake            <= wake_in;
            result_vc       <= flight_vc_2;
            result_column   <= flight_column_2;
        end
    end

    // The slice drives the grant of this offer now, so the VC comes from
    // the record beside the tile and is not sent back.
    assign grant_vc = flight_vc_2;

    assign route_push   = result_valid & result_granted;
    assign route_column = result_column;

    // -----------------------------------------------------------------------
    // Request error flag
    // -----------------------------------------------------------------------

    reg error_flag;

    always @(posedge clk) begin
        if (!rst_n) begin
            error_flag <= 1'b0;
        end else if (|(tag_error | overflow)) begin
            error_flag <= 1'b1;
        end
    end

    assign request_error = error_flag;

endmodule
