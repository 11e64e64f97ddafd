// ============================================================================
// mcr_branch_queue.v Branch queue, grant register and grant order
// ============================================================================

module mcr_branch_queue #(
    parameter BRANCH_DEPTH = 8
) (
    input          clk,
    input          rst_n,
    input          scan_en,

    input          alloc,
    input  [1:0]   alloc_vc,
    output [2:0]   alloc_entry,
    output [11:0]  occupancy,
    output [11:0]  ungranted,
    output [3:0]   granted,

    input          entry_write,
    input  [2:0]   entry_index,
    input  [127:0] entry_header,
    input          entry_poison,
    input  [1:0]   entry_vc,
    input  [1:0]   entry_slot,
    input  [1:0]   entry_length,
    input          entry_last,

    input          credit_grant_valid,
    input  [1:0]   credit_grant_vc,

    input  [1:0]   give_back_allowed,
    output         give_back,
    output         give_back_vc,
    output [63:0]  give_back_subset,
    output [1:0]   give_back_slot,
    output [1:0]   give_back_length,
    output         reclaim,
    output [2:0]   reclaim_entry,
    output [1:0]   parked,

    input          output_ready,
    output         start,
    output [127:0] start_header,
    output         start_poison,
    output [1:0]   start_vc,
    output [1:0]   start_slot,
    output [1:0]   start_length,
    output         start_last
);

    localparam ENTRY_BITS = 128 + 1 + 2 + 2 + 2 + 1;
    localparam integer LAST_INDEX = BRANCH_DEPTH - 1;
    localparam [2:0]   LAST_ENTRY = LAST_INDEX[2:0];

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    wire [ENTRY_BITS-1:0] entry_q [0:BRANCH_DEPTH-1];
    reg  [BRANCH_DEPTH-1:0] allocated;
    reg  [BRANCH_DEPTH-1:0] ready;

    wire [ENTRY_BITS-1:0] entry_data = {entry_last, entry_length, entry_slot, entry_vc, entry_poison, entry_header};

    genvar e;
    generate
        for (e = 0; e < BRANCH_DEPTH; e = e + 1) begin : g_entry
            wire gated_clk;

            mcr_clock_gate u_gate (
                .clk       (clk),
                .enable    (entry_write & (entry_index == e)),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            reg [ENTRY_BITS-1:0] data_q;

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    data_q <= {ENTRY_BITS{1'b0}};
                end else begin
                    data_q <= entry_data;
                end
            end

            assign entry_q[e] = data_q;
        end
    endgenerate

    // Lowest free entry
    reg [2:0] free_entry;
    integer   index;

    always @(*) begin
        free_entry = 3'd0;
        for (index = BRANCH_DEPTH - 1; index >= 0; index = index - 1) begin
            if (!allocated[index]) begin
                free_entry = index[2:0];
            end
        end
    end

    assign alloc_entry = free_entry;

    // ------------------------------------------------------------------------
    // Grant register and the split order of each VC
    // ------------------------------------------------------------------------

    reg       grant_valid_q;
    reg [1:0] grant_vc_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_valid_q <= 1'b0;
            grant_vc_q    <= 2'd0;
        end else begin
            grant_valid_q <= credit_grant_valid;
            grant_vc_q    <= credit_grant_vc;
        end
    end

    // Entries of each VC that are not yet granted, oldest first
    reg [2:0] order       [0:15];
    reg [1:0] order_read  [0:3];
    reg [1:0] order_write [0:3];
    reg [2:0] order_count [0:3];
    reg [2:0] held        [0:3];

    // The head of each queue is kept in a register of its own, so that the
    // grant register selects an entry through one multiplexer
    reg [2:0] order_head  [0:3];

    wire       grant_take  = grant_valid_q & (order_count[grant_vc_q] != 3'd0);
    wire [2:0] grant_entry = order_head[grant_vc_q];

    // Read position after this cycle's grant
    wire [1:0] head_read [0:3];

    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : g_count
            assign head_read[v] = order_read[v] + {1'b0, grant_take && (grant_vc_q == v)};
            assign occupancy[3*v+2:3*v] = held[v];
            assign ungranted[3*v+2:3*v] = order_count[v];
            assign granted[v]           = grant_take & (grant_vc_q == v);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Grant order and start of the next branch
    // ------------------------------------------------------------------------

    reg [2:0] send       [0:BRANCH_DEPTH-1];
    reg [2:0] send_read;
    reg [2:0] send_write;
    reg [3:0] send_count;

    reg [2:0] send_head;

    always @(*) begin
        send_head = 3'd0;
        for (index = 0; index < BRANCH_DEPTH; index = index + 1) begin
            send_head = send_head | ({3{send_read == index[2:0]}} & send[index]);
        end
    end

    wire       from_queue = (send_count != 4'd0);
    wire [2:0] candidate  = from_queue ? send_head : grant_entry;
    wire       candidate_valid = from_queue | grant_take;

    // Entry selected by the candidate
    reg [ENTRY_BITS-1:0] start_entry;
    reg                  candidate_ready;

    always @(*) begin
        start_entry     = {ENTRY_BITS{1'b0}};
        candidate_ready = 1'b0;
        for (index = 0; index < BRANCH_DEPTH; index = index + 1) begin
            start_entry     = start_entry | ({ENTRY_BITS{candidate == index[2:0]}} & entry_q[index]);
            candidate_ready = candidate_ready | ((candidate == index[2:0]) & ready[index]);
        end
    end

    assign start = output_ready & candidate_valid & candidate_ready;

    wire push_send = grant_take & ~(start & ~from_queue);
    wire pop_send  = start & from_queue;

    assign start_header = start_entry[127:0];
    assign start_poison = start_entry[128];
    assign start_vc     = start_entry[130:129];
    assign start_slot   = start_entry[132:131];
    assign start_length = start_entry[134:133];
    assign start_last   = start_entry[135];

    // ------------------------------------------------------------------------
    // Second entry of a starved minimal VC given back
    // ------------------------------------------------------------------------

    wire [2:0] give_back_entry;

    generate
        if (BRANCH_DEPTH == 5) begin : g_park
            reg park_q;
            reg park_vc_q;

            wire [1:0] can_give_back;
            wire [2:0] second_entry [0:1];
            wire [ENTRY_BITS-1:0] second_data [0:1];

            for (v = 0; v < 2; v = v + 1) begin : g_minimal
                localparam [1:0] VC_INDEX = v;

                wire [1:0] second_read = order_read[v] + 2'd1;
                wire [ENTRY_BITS-1:0] head_data = entry_q[order_head[v]];

                assign second_entry[v] = order[{VC_INDEX, second_read}];
                assign second_data[v]  = entry_q[second_entry[v]];

                // The older branch must be of three flits, so that the branch
                // split again is written before that branch's tail is loaded
                assign can_give_back[v] = give_back_allowed[v] & ~park_q
                                        & (order_count[v] == 3'd2)
                                        & ready[second_entry[v]]
                                        & ~second_data[v][135]
                                        & (head_data[134:133] == 2'd3)
                                        & ~(grant_take & (grant_vc_q == v))
                                        & ~(alloc & (alloc_vc == v));
            end

            assign give_back        = |can_give_back;
            assign give_back_vc     = ~can_give_back[0];
            assign give_back_entry  = second_entry[give_back_vc];
            assign give_back_subset = second_data[give_back_vc][63:0];
            assign give_back_slot   = second_data[give_back_vc][132:131];
            assign give_back_length = second_data[give_back_vc][134:133];

            // The next branch of the parked VC to start is its older one,
            // whose entry is taken again for the branch given back
            assign reclaim       = park_q & start & (start_vc == {1'b0, park_vc_q});
            assign reclaim_entry = candidate;
            assign parked        = {park_q & park_vc_q, park_q & ~park_vc_q};

            always @(posedge clk) begin
                if (!rst_n) begin
                    park_q    <= 1'b0;
                    park_vc_q <= 1'b0;
                end else if (give_back) begin
                    park_q    <= 1'b1;
                    park_vc_q <= give_back_vc;
                end else if (reclaim) begin
                    park_q    <= 1'b0;
                end
            end
        end else begin : g_no_park
            assign give_back        = 1'b0;
            assign give_back_vc     = 1'b0;
            assign give_back_entry  = 3'd0;
            assign give_back_subset = 64'd0;
            assign give_back_slot   = 2'd0;
            assign give_back_length = 2'd0;
            assign reclaim          = 1'b0;
            assign reclaim_entry    = 3'd0;
            assign parked           = 2'b00;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    integer vc;

    always @(posedge clk) begin
        if (!rst_n) begin
            allocated <= {BRANCH_DEPTH{1'b0}};
            ready     <= {BRANCH_DEPTH{1'b0}};
            for (vc = 0; vc < 4; vc = vc + 1) begin
                order_read[vc]  <= 2'd0;
                order_write[vc] <= 2'd0;
                order_head[vc]  <= 3'd0;
                order_count[vc] <= 3'd0;
                held[vc]        <= 3'd0;
            end
            for (index = 0; index < 16; index = index + 1) begin
                order[index] <= 3'd0;
            end
            for (index = 0; index < BRANCH_DEPTH; index = index + 1) begin
                send[index] <= 3'd0;
            end
            send_read  <= 3'd0;
            send_write <= 3'd0;
            send_count <= 4'd0;
        end else begin
            // Allocation at split, release when the header is sent
            for (index = 0; index < BRANCH_DEPTH; index = index + 1) begin
                if ((alloc && (alloc_entry == index[2:0])) || (reclaim && (candidate == index[2:0]))) begin
                    allocated[index] <= 1'b1;
                end else if ((start && (candidate == index[2:0])) || (give_back && (give_back_entry == index[2:0]))) begin
                    allocated[index] <= 1'b0;
                end
                if (entry_write && (entry_index == index[2:0])) begin
                    ready[index] <= 1'b1;
                end else if ((start && (candidate == index[2:0])) || (give_back && (give_back_entry == index[2:0]))) begin
                    ready[index] <= 1'b0;
                end
            end

            for (vc = 0; vc < 4; vc = vc + 1) begin
                held[vc] <= held[vc] + {2'd0, alloc && (alloc_vc == vc[1:0])} - {2'd0, start && (start_vc == vc[1:0])}
                          - {2'd0, give_back && ({1'b0, give_back_vc} == vc[1:0])} + {2'd0, reclaim && (start_vc == vc[1:0])};

                if (alloc && (alloc_vc == vc[1:0])) begin
                    order[{vc[1:0], order_write[vc]}] <= alloc_entry;
                    order_write[vc] <= order_write[vc] + 2'd1;
                end
                if (grant_take && (grant_vc_q == vc[1:0])) begin
                    order_read[vc] <= order_read[vc] + 2'd1;
                end
                if (give_back && ({1'b0, give_back_vc} == vc[1:0])) begin
                    order[{vc[1:0], order_read[vc] + 2'd1}] <= order_head[vc];
                end
                if (alloc && (alloc_vc == vc[1:0]) && (order_write[vc] == head_read[vc])) begin
                    order_head[vc] <= alloc_entry;
                end else begin
                    order_head[vc] <= order[{vc[1:0], head_read[vc]}];
                end
                order_count[vc] <= order_count[vc] + {2'd0, alloc && (alloc_vc == vc[1:0])} - {2'd0, grant_take && (grant_vc_q == vc[1:0])};
            end

            if (push_send) begin
                send[send_write] <= grant_entry;
                send_write <= (send_write == LAST_ENTRY) ? 3'd0 : send_write + 3'd1;
            end
            if (pop_send) begin
                send_read <= (send_read == LAST_ENTRY) ? 3'd0 : send_read + 3'd1;
            end
            send_count <= send_count + {3'd0, push_send} - {3'd0, pop_send};
        end
    end

endmodule
