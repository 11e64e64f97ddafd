// ============================================================================
// mcr_split_engine.v Pending bitmaps, VC choice and the one-cycle split
// ============================================================================

module mcr_split_engine #(
    parameter BRANCH_DEPTH = 8
) (
    input            clk,
    input            rst_n,
    input            scan_en,

    input            header_valid,
    input            tail_valid,
    input  [1:0]     flit_vc,
    input  [63:0]    header_bitmap,
    input  [1:0]     header_length,
    input  [1:0]     header_slot,

    output [7:0]     bitmap_slot,
    input  [255:0]   stored_bitmap,

    input  [383:0]   minimal_ports,
    input  [383:0]   escape_ports,

    input  [11:0]    occupancy,
    input  [11:0]    ungranted,
    input  [3:0]     granted,
    input            branch_start,
    input  [2:0]     alloc_entry,

    output [1:0]     give_back_allowed,
    input            give_back,
    input            give_back_vc,
    input  [63:0]    give_back_subset,
    input  [1:0]     give_back_slot,
    input  [1:0]     give_back_length,
    input            reclaim,
    input  [2:0]     reclaim_entry,
    input  [1:0]     parked,

    output           split_fire,
    output [1:0]     split_fire_vc,
    output [5:0]     split_port,
    output [1:0]     split_fire_length,

    output reg       split_valid,
    output reg [1:0] split_vc,
    output reg [2:0] split_entry,
    output reg [63:0] split_subset,
    output reg [1:0] split_slot,
    output reg [1:0] split_length,
    output           split_last
);

    localparam integer SHARED_COUNT   = BRANCH_DEPTH - 2;
    localparam [5:0]   SHARED_ENTRIES = SHARED_COUNT[5:0];

    // ------------------------------------------------------------------------
    // Split loop
    // ------------------------------------------------------------------------

    // The VC, its bitmap and the table half are registered one cycle ahead,
    // so the loop starts straight from flops.
    reg [3:0]  select_q;
    reg        escape_q;
    reg [63:0] split_bitmap_q;

    wire [383:0] route = escape_q ? escape_ports : minimal_ports;

    // Port of the lowest set group, by a tree of priority multiplexers in
    // which the lower half wins when it has a set group
    wire [126:0] tree_any;
    wire [761:0] tree_port;

    assign tree_any[63:0]   = split_bitmap_q;
    assign tree_port[383:0] = route;

    genvar node;
    genvar group;
    generate
        for (node = 0; node < 63; node = node + 1) begin : g_tree
            wire       low_any   = tree_any[2*node];
            wire       high_any  = tree_any[2*node+1];
            wire [5:0] low_port  = tree_port[12*node+5:12*node];
            wire [5:0] high_port = tree_port[12*node+11:12*node+6];

            assign tree_any[64+node]                  = low_any | high_any;
            assign tree_port[384+6*node+5:384+6*node] = low_any ? low_port : high_port;
        end
    endgenerate

    assign split_port = tree_port[384+6*62+5:384+6*62];

    // Every group mapped to that port
    wire [63:0] match;

    generate
        for (group = 0; group < 64; group = group + 1) begin : g_match
            assign match[group] = (route[6*group+5:6*group] == split_port);
        end
    endgenerate

    wire [63:0] subset    = split_bitmap_q & match;

    // A branch given back and split again takes the pipeline from the split
    // of this cycle, which is then undone
    wire [63:0] remaining = reclaim ? split_bitmap_q : (split_bitmap_q & ~match);

    assign split_fire = tree_any[126] & ~reclaim;

    wire [1:0] select_index = {select_q[3] | select_q[2], select_q[3] | select_q[1]};

    assign split_fire_vc = select_index;

    // ------------------------------------------------------------------------
    // Per-VC packet state
    // ------------------------------------------------------------------------

    wire [63:0] pending [0:3];
    reg  [1:0]  current_slot   [0:3];
    reg  [1:0]  current_length [0:3];
    reg  [1:0]  waiting_slot   [0:7];
    reg  [1:0]  waiting_length [0:7];
    reg  [1:0]  waiting_count  [0:3];

    wire [3:0]  header_here;
    wire [3:0]  tail_here;
    wire [3:0]  pending_nonzero;
    wire [3:0]  waiting;
    wire [3:0]  fifo_load;
    wire [3:0]  link_load;
    wire [3:0]  load;
    wire [3:0]  push;
    wire [63:0] pending_next [0:3];
    wire [63:0] pending_other [0:3];

    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : g_vc
            assign header_here[v]     = header_valid & (flit_vc == v);
            assign tail_here[v]       = tail_valid & (flit_vc == v);
            assign pending_nonzero[v] = |pending[v];
            assign waiting[v]         = (waiting_count[v] != 2'd0);
            assign fifo_load[v]       = ~pending_nonzero[v] & waiting[v];
            assign link_load[v]       = ~pending_nonzero[v] & ~waiting[v] & header_here[v];
            assign load[v]            = fifo_load[v] | link_load[v];
            assign push[v]            = header_here[v] & ~link_load[v];

            wire [63:0] load_bitmap = fifo_load[v] ? stored_bitmap[64*v+63:64*v] : header_bitmap;

            // Written when loaded or split, so the split result needs one
            // multiplexer level only
            assign pending_next[v] = load[v] ? load_bitmap : remaining;
            assign pending_other[v] = load[v] ? load_bitmap : (select_q[v] ? 64'd0 : pending[v]);

            // Pending bitmap
            wire gated_clk;

            mcr_clock_gate u_gate (
                .clk       (clk),
                .enable    (load[v] | select_q[v]),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            reg [63:0] pending_q;

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    pending_q <= 64'd0;
                end else begin
                    pending_q <= pending_next[v];
                end
            end

            assign pending[v] = pending_q;

            assign bitmap_slot[2*v+1:2*v] = waiting_slot[2*v];
        end
    endgenerate

    // Current packet and the headers waiting behind it
    integer vc;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (vc = 0; vc < 4; vc = vc + 1) begin
                current_slot[vc]       <= 2'd0;
                current_length[vc]     <= 2'd0;
                waiting_slot[2*vc]     <= 2'd0;
                waiting_slot[2*vc+1]   <= 2'd0;
                waiting_length[2*vc]   <= 2'd0;
                waiting_length[2*vc+1] <= 2'd0;
                waiting_count[vc]      <= 2'd0;
            end
        end else begin
            for (vc = 0; vc < 4; vc = vc + 1) begin
                if (fifo_load[vc]) begin
                    current_slot[vc]   <= waiting_slot[2*vc];
                    current_length[vc] <= waiting_length[2*vc];
                end else if (link_load[vc]) begin
                    current_slot[vc]   <= header_slot;
                    current_length[vc] <= header_length;
                end

                if (fifo_load[vc]) begin
                    waiting_slot[2*vc]   <= waiting_slot[2*vc+1];
                    waiting_length[2*vc] <= waiting_length[2*vc+1];
                end

                if (push[vc]) begin
                    if (waiting_count[vc] == (fifo_load[vc] ? 2'd1 : 2'd0)) begin
                        waiting_slot[2*vc]   <= header_slot;
                        waiting_length[2*vc] <= header_length;
                    end else begin
                        waiting_slot[2*vc+1]   <= header_slot;
                        waiting_length[2*vc+1] <= header_length;
                    end
                end

                waiting_count[vc] <= waiting_count[vc] + {1'b0, push[vc]} - {1'b0, fifo_load[vc]};
            end
        end
    end

    assign split_fire_length = current_length[select_index];

    // ------------------------------------------------------------------------
    // Packets still waiting for their tail
    // ------------------------------------------------------------------------

    // Only the newest packet of a VC can be incomplete, because the flits of
    // a VC arrive in order. Dropped flits never reach these inputs.
    reg [3:0] incomplete;

    always @(posedge clk) begin
        if (!rst_n) begin
            incomplete <= 4'd0;
        end else begin
            for (vc = 0; vc < 4; vc = vc + 1) begin
                if (header_here[vc]) begin
                    incomplete[vc] <= ~tail_here[vc];
                end else if (tail_here[vc]) begin
                    incomplete[vc] <= 1'b0;
                end
            end
        end
    end

    // A VC is held while the packet that it would split or load next is the
    // incomplete one, and a tail in the link register counts as arrived. An
    // older packet ahead of it must go on, because the tail can only be sent
    // into a slot that the older packet frees.
    wire [3:0] complete;

    generate
        for (v = 0; v < 4; v = v + 1) begin : g_complete
            wire tail_missing = incomplete[v] & ~tail_here[v];
            wire next_newest  = pending_nonzero[v] ? (waiting_count[v] == 2'd0) : (waiting_count[v] == 2'd1);
            wire link_open    = link_load[v] & ~tail_here[v];

            assign complete[v] = ~(tail_missing & next_newest) & ~link_open;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // VC for the next cycle
    // ------------------------------------------------------------------------

    // The VC split in this cycle is counted as taking a request and a queue
    // entry, whether or not its bitmap turns out to be empty. This cycle's
    // grant and branch start are counted as done, so that a VC granted every
    // three cycles keeps its rate with two entries.
    wire [3:0] occupancy_next [0:3];
    wire [3:0] ungranted_next [0:3];
    wire [5:0] shared_share   [0:3];
    wire [3:0] holds_one;
    wire [3:0] active;

    generate
        for (v = 0; v < 4; v = v + 1) begin : g_count
            assign occupancy_next[v] = {1'b0, occupancy[3*v+2:3*v]} + {3'd0, select_q[v]};
            assign ungranted_next[v] = {1'b0, ungranted[3*v+2:3*v]} + {3'd0, select_q[v]} - {3'd0, granted[v]};
            assign active[v]         = pending_nonzero[v] | waiting[v] | (occupancy_next[v] != 4'd0);

            if (v < 2) begin : g_minimal
                assign shared_share[v] = {2'b00, occupancy_next[v]};
                assign holds_one[v]    = 1'b0;
            end else begin : g_escape
                assign shared_share[v] = (occupancy_next[v] == 4'd0) ? 6'd0 : {2'b00, occupancy_next[v] - 4'd1};
                assign holds_one[v]    = (occupancy_next[v] == 4'd1);
            end
        end
    endgenerate

    // A branch start frees a shared entry unless it may be the own entry of
    // an escape VC, which is the case only while one holds a single entry.
    wire [5:0] shared_used    = shared_share[0] + shared_share[1] + shared_share[2] + shared_share[3];
    wire       shared_full    = (shared_used == SHARED_ENTRIES);
    wire       shared_release = branch_start & ~(|holds_one);
    wire       shared_room    = (shared_used < SHARED_ENTRIES) | (shared_full & shared_release);

    // Grant marks, set by a grant and cleared when the VC loads a packet
    reg [3:0] grant_mark;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_mark <= 4'd0;
        end else begin
            grant_mark <= ~load & (grant_mark | granted);
        end
    end

    // A second ungranted request needs a grant since the packet was loaded,
    // or no other VC with a packet or an entry. A VC whose branches are never
    // granted then holds one entry while the other VCs are busy.
    wire [3:0] eligible_shared;
    wire [3:0] eligible_own;

    generate
        for (v = 0; v < 4; v = v + 1) begin : g_eligible
            wire alone        = ~|(active & ~(4'd1 << v));
            wire request_room = (ungranted_next[v] == 4'd0)
                              | ((ungranted_next[v] == 4'd1) & (grant_mark[v] | alone));

            wire held_back = (v < 2) ? parked[v % 2] : 1'b0;

            assign eligible_shared[v] = (pending_nonzero[v] | load[v]) & complete[v] & request_room & ~held_back;

            if (v < 2) begin : g_minimal
                assign eligible_own[v] = 1'b0;
            end else begin : g_escape
                assign eligible_own[v] = eligible_shared[v] & (occupancy_next[v] == 4'd0);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Starved minimal VCs
    // ------------------------------------------------------------------------

    // Three shared entries leave the other minimal VC one entry while a
    // starved minimal VC holds two, so the younger one is given back
    generate
        if (BRANCH_DEPTH == 5) begin : g_starve
            localparam [5:0] STARVED_AGE = 6'd63;

            // Cycles since the VC's last grant while it has an ungranted
            // request, held at the limit
            reg  [5:0] request_age [0:1];
            wire [1:0] starved;

            for (v = 0; v < 2; v = v + 1) begin : g_minimal
                wire alone = ~|(active & ~(4'd1 << v));

                always @(posedge clk) begin
                    if (!rst_n) begin
                        request_age[v] <= 6'd0;
                    end else if (granted[v] | (ungranted[3*v+2:3*v] == 3'd0)) begin
                        request_age[v] <= 6'd0;
                    end else if (request_age[v] != STARVED_AGE) begin
                        request_age[v] <= request_age[v] + 6'd1;
                    end
                end

                assign starved[v]           = (request_age[v] == STARVED_AGE);
                assign give_back_allowed[v] = starved[v] & ~alone;
            end
        end else begin : g_fed
            assign give_back_allowed = 2'b00;
        end
    endgenerate

    // Round robin from the VC after the last one chosen
    function [3:0] round_robin;
        input [3:0] requests;
        input [1:0] last;
        integer     step;
        reg [1:0]   candidate;
        begin
            round_robin = 4'd0;
            for (step = 4; step >= 1; step = step - 1) begin
                candidate = last + step[1:0];
                if (requests[candidate]) begin
                    round_robin = 4'd1 << candidate;
                end
            end
        end
    endfunction

    // The branch start comes late from the grant logic, so both choices are
    // formed and the shared room selects one of them at the end.
    reg  [1:0] last_vc;
    wire [3:0] select_shared = round_robin(eligible_shared, last_vc);
    wire [3:0] select_own    = round_robin(eligible_own, last_vc);
    wire [3:0] select_next   = shared_room ? select_shared : select_own;
    wire       found         = |select_next;

    // The next bitmap is the split result when the same VC goes on without a
    // reload, else another bitmap that does not depend on this split
    wire keep_remaining = |(select_next & select_q & ~load);

    wire [63:0] split_bitmap_other = ({64{select_next[0]}} & pending_other[0])
                                   | ({64{select_next[1]}} & pending_other[1])
                                   | ({64{select_next[2]}} & pending_other[2])
                                   | ({64{select_next[3]}} & pending_other[3]);

    wire [63:0] split_bitmap_next = ({64{keep_remaining}} & remaining) | split_bitmap_other;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_q       <= 4'd0;
            escape_q       <= 1'b0;
            split_bitmap_q <= 64'd0;
            last_vc        <= 2'd3;
        end else begin
            select_q       <= select_next;
            escape_q       <= select_next[2] | select_next[3];
            split_bitmap_q <= split_bitmap_next;
            if (found) begin
                last_vc <= {select_next[3] | select_next[2], select_next[3] | select_next[1]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Branch pipeline register
    // ------------------------------------------------------------------------

    // Branch given back, held until its VC's older branch starts
    wire        park_vc;
    wire [63:0] park_subset;
    wire [1:0]  park_slot;
    wire [1:0]  park_length;

    generate
        if (BRANCH_DEPTH == 5) begin : g_park
            reg        park_vc_q;
            reg [63:0] park_subset_q;
            reg [1:0]  park_slot_q;
            reg [1:0]  park_length_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    park_vc_q     <= 1'b0;
                    park_subset_q <= 64'd0;
                    park_slot_q   <= 2'd0;
                    park_length_q <= 2'd0;
                end else if (give_back) begin
                    park_vc_q     <= give_back_vc;
                    park_subset_q <= give_back_subset;
                    park_slot_q   <= give_back_slot;
                    park_length_q <= give_back_length;
                end
            end

            assign park_vc     = park_vc_q;
            assign park_subset = park_subset_q;
            assign park_slot   = park_slot_q;
            assign park_length = park_length_q;
        end else begin : g_no_park
            assign park_vc     = 1'b0;
            assign park_subset = 64'd0;
            assign park_slot   = 2'd0;
            assign park_length = 2'd0;
        end
    endgenerate

    wire split_gated_clk;

    mcr_clock_gate u_split_gate (
        .clk       (clk),
        .enable    (split_fire | reclaim),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (split_gated_clk)
    );

    always @(posedge split_gated_clk) begin
        if (!rst_n) begin
            split_vc     <= 2'd0;
            split_entry  <= 3'd0;
            split_subset <= 64'd0;
            split_slot   <= 2'd0;
            split_length <= 2'd0;
        end else if (reclaim) begin
            split_vc     <= {1'b0, park_vc};
            split_entry  <= reclaim_entry;
            split_subset <= park_subset;
            split_slot   <= park_slot;
            split_length <= park_length;
        end else begin
            split_vc     <= select_index;
            split_entry  <= alloc_entry;
            split_subset <= subset;
            split_slot   <= current_slot[select_index];
            split_length <= current_length[select_index];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            split_valid <= 1'b0;
        end else begin
            split_valid <= split_fire | reclaim;
        end
    end

    // The pending bitmap of the VC is not reloaded in the cycle after a split,
    // so an empty bitmap here means that the split was the packet's last.
    assign split_last = ~pending_nonzero[split_vc];

endmodule
