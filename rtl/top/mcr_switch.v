// ============================================================================
// mcr_switch.v    Row switch of grant stages and column slices
// ============================================================================

module mcr_switch (
    input            clk,
    input            scan_en,
    input  [7:0]     grant_rst_n,
    input  [7:0]     column_rst_n,

    // tile side, packed by tile
    input  [31:0]    request_valid,
    input  [31:0]    request_tag,
    input  [191:0]   request_port,
    input  [63:0]    request_length,
    output [7:0]     grant_valid,
    output [15:0]    grant_vc,
    input  [7:0]     branch_valid,
    input  [7:0]     branch_head,
    input  [7:0]     branch_tail,
    input  [7:0]     branch_poison,
    input  [1023:0]  branch_data,

    // column side, packed by column
    output [7:0]     col_valid,
    output [7:0]     col_head,
    output [7:0]     col_tail,
    output [7:0]     col_poison,
    output [23:0]    col_port,
    output [15:0]    col_vc,
    output [1023:0]  col_data,
    input  [7:0]     col_ready,
    input  [7:0]     credit_valid,
    input  [23:0]    credit_port,
    input  [15:0]    credit_vc,

    // slots, tags and output registers of the column output buffers,
    // packed by column
    output [63:0]    fifo_write,
    output [1047:0]  fifo_in,
    output [23:0]    fifo_read,
    output [7:0]     fifo_empty,
    output [7:0]     fifo_load,
    output [63:0]    fifo_tag_write,
    output [39:0]    fifo_tag_in,
    input  [1047:0]  fifo_out,
    input  [39:0]    fifo_tag_out,

    output [7:0]     credit_overflow,
    output [7:0]     request_error
);

    // offer buses of the grant stages, valid by column
    wire [63:0]   offer_valid;
    wire [15:0]   offer_vc;
    wire [23:0]   offer_port;
    wire [15:0]   offer_length;
    wire [7:0]    offer_follows;

    // grants, deferrals and wakes of the slices, by column and then tile
    wire [63:0]   grant;
    wire [63:0]   defer;
    wire [63:0]   wake;

    // switch input registers, target column by tile
    wire [63:0]   switch_target;
    wire [1047:0] switch_flit;

    genvar t;
    genvar c;
    genvar k;

    // -----------------------------------------------------------------------
    // Grant stages and route queues, one beside each tile
    // -----------------------------------------------------------------------

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tile
            wire [7:0] grant_bits;
            wire [7:0] defer_bits;
            wire [7:0] wake_bits;

            for (c = 0; c < 8; c = c + 1) begin : g_column
                assign grant_bits[c] = grant[8*c+t];
                assign defer_bits[c] = defer[8*c+t];
                assign wake_bits[c]  = wake[8*c+t];
            end

            // The grant bits of the eight slices are ORed on their way to
            // the tile, and the same OR feeds the grant stage's result.
            assign grant_valid[t] = |grant_bits;

            wire       route_push;
            wire [2:0] route_column;

            mcr_grant_stage u_grant_stage (
                .clk            (clk),
                .rst_n          (grant_rst_n[t]),
                .scan_en        (scan_en),
                .request_valid  (request_valid[4*t+3:4*t]),
                .request_tag    (request_tag[4*t+3:4*t]),
                .request_port   (request_port[24*t+23:24*t]),
                .request_length (request_length[8*t+7:8*t]),
                .offer_valid    (offer_valid[8*t+7:8*t]),
                .offer_vc       (offer_vc[2*t+1:2*t]),
                .offer_port     (offer_port[3*t+2:3*t]),
                .offer_length   (offer_length[2*t+1:2*t]),
                .offer_follows  (offer_follows[t]),
                .grant_in       (grant_valid[t]),
                .defer_in       (|defer_bits),
                .wake_in        (|wake_bits),
                .grant_vc       (grant_vc[2*t+1:2*t]),
                .route_push     (route_push),
                .route_column   (route_column),
                .request_error  (request_error[t])
            );

            mcr_route_queue u_route_queue (
                .clk           (clk),
                .rst_n         (grant_rst_n[t]),
                .scan_en       (scan_en),
                .push          (route_push),
                .push_column   (route_column),
                .branch_valid  (branch_valid[t]),
                .branch_head   (branch_head[t]),
                .branch_tail   (branch_tail[t]),
                .branch_poison (branch_poison[t]),
                .branch_data   (branch_data[128*t+127:128*t]),
                .switch_target (switch_target[8*t+7:8*t]),
                .switch_flit   (switch_flit[131*t+130:131*t])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Column slices
    // -----------------------------------------------------------------------

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_column
            wire [7:0] column_offer;
            wire [7:0] column_switch;

            for (t = 0; t < 8; t = t + 1) begin : g_tile
                assign column_offer[t]  = offer_valid[8*t+c];
                assign column_switch[t] = switch_target[8*t+c];
            end

            // The column input is merged along the central channel, one
            // part over each tile column (tiles k and k + 4), towards the
            // tile column that holds the column's slots. Each part takes
            // the parts from beyond it, so a flit bus runs only to the parts
            // over its own tile column.
            wire [3:0]   part_valid;
            wire [523:0] part_flit;

            for (k = 0; k < 4; k = k + 1) begin : g_stage
                wire           west_valid;
                wire [130:0]   west_flit;
                wire           east_valid;
                wire [130:0]   east_flit;

                if (k > 0 && k <= c / 2) begin : g_west
                    assign west_valid = part_valid[k-1];
                    assign west_flit  = part_flit[131*(k-1)+:131];
                end else begin : g_west_none
                    assign west_valid = 1'b0;
                    assign west_flit  = 131'd0;
                end

                if (k < 3 && k >= c / 2) begin : g_east
                    assign east_valid = part_valid[k+1];
                    assign east_flit  = part_flit[131*(k+1)+:131];
                end else begin : g_east_none
                    assign east_valid = 1'b0;
                    assign east_flit  = 131'd0;
                end

                mcr_merge_stage #(
                    .FLIT_WIDTH (131)
                ) u_stage (
                    .switch_valid ({column_switch[k+4], column_switch[k]}),
                    .switch_flit  ({switch_flit[131*(k+4)+:131], switch_flit[131*k+:131]}),
                    .west_valid   (west_valid),
                    .west_flit    (west_flit),
                    .east_valid   (east_valid),
                    .east_flit    (east_flit),
                    .merged_valid (part_valid[k]),
                    .merged_flit  (part_flit[131*k+:131])
                );
            end

            mcr_column_slice #(
                .CREDIT_INIT  (8),
                .COLUMN_DEPTH (8)
            ) u_slice (
                .clk             (clk),
                .rst_n           (column_rst_n[c]),
                .scan_en         (scan_en),
                .offer_valid     (column_offer),
                .offer_vc        (offer_vc),
                .offer_port      (offer_port),
                .offer_length    (offer_length),
                .offer_follows   (offer_follows),
                .grant           (grant[8*c+7:8*c]),
                .defer           (defer[8*c+7:8*c]),
                .wake            (wake[8*c+7:8*c]),
                .column_valid    (part_valid[c/2]),
                .column_flit     (part_flit[131*(c/2)+:131]),
                .credit_valid    (credit_valid[c]),
                .credit_port     (credit_port[3*c+2:3*c]),
                .credit_vc       (credit_vc[2*c+1:2*c]),
                .col_valid       (col_valid[c]),
                .col_head        (col_head[c]),
                .col_tail        (col_tail[c]),
                .col_poison      (col_poison[c]),
                .col_port        (col_port[3*c+2:3*c]),
                .col_vc          (col_vc[2*c+1:2*c]),
                .col_data        (col_data[128*c+127:128*c]),
                .col_ready       (col_ready[c]),
                .fifo_write      (fifo_write[8*c+7:8*c]),
                .fifo_in         (fifo_in[131*c+130:131*c]),
                .fifo_read       (fifo_read[3*c+2:3*c]),
                .fifo_empty      (fifo_empty[c]),
                .fifo_load       (fifo_load[c]),
                .fifo_tag_write  (fifo_tag_write[8*c+7:8*c]),
                .fifo_tag_in     (fifo_tag_in[5*c+4:5*c]),
                .fifo_out        (fifo_out[131*c+130:131*c]),
                .fifo_tag_out    (fifo_tag_out[5*c+4:5*c]),
                .credit_overflow (credit_overflow[c])
            );
        end
    endgenerate

endmodule
