// ============================================================================
// brezice_mcr.v    Block top of Brezice-MCR
// ============================================================================

module brezice_mcr (
    input            clk,
    input            rst_n,
    input            ring_clk,
    input            ring_rst_n,
    input            scan_en,

    // links
    input  [7:0]     link_valid,
    input  [7:0]     link_head,
    input  [7:0]     link_tail,
    input  [15:0]    link_vc,
    input  [1023:0]  link_flit,
    output [31:0]    link_credit,

    // column buses
    output [7:0]     col_valid,
    output [7:0]     col_head,
    output [7:0]     col_tail,
    output [7:0]     col_poison,
    output [23:0]    col_port,
    output [15:0]    col_vc,
    output [1023:0]  col_data,
    input  [7:0]     col_ready,

    // credit returns
    input  [7:0]     credit_valid,
    input  [23:0]    credit_port,
    input  [15:0]    credit_vc,

    // register ring
    input            ring_in_valid,
    input  [7:0]     ring_in_data,
    output           ring_out_valid,
    output [7:0]     ring_out_data,

    // scan
    input  [127:0]   scan_in,
    output [127:0]   scan_out
);

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    wire [7:0] tile_rst_n;
    wire [7:0] tile_ring_rst_n;
    wire [7:0] grant_rst_n;
    wire [7:0] column_rst_n;
    wire       agent_rst_n;

    mcr_reset_distribution #(
        .TILE_DEPTH (2),
        .TILE_COUNT (8),
        .TOP_COUNT  (16)
    ) u_core_reset (
        .clk         (clk),
        .reset_pin_n (rst_n),
        .tile_rst_n  (tile_rst_n),
        .top_rst_n   ({column_rst_n, grant_rst_n})
    );

    mcr_reset_distribution #(
        .TILE_DEPTH (1),
        .TILE_COUNT (8),
        .TOP_COUNT  (1)
    ) u_ring_reset (
        .clk         (ring_clk),
        .reset_pin_n (ring_rst_n),
        .tile_rst_n  (tile_ring_rst_n),
        .top_rst_n   (agent_rst_n)
    );

    // -----------------------------------------------------------------------
    // Tile-side buses, packed by tile
    // -----------------------------------------------------------------------

    wire [7:0]    branch_valid;
    wire [7:0]    branch_head;
    wire [7:0]    branch_tail;
    wire [7:0]    branch_poison;
    wire [1023:0] branch_data;
    wire [31:0]   request_valid;
    wire [31:0]   request_tag;
    wire [191:0]  request_port;
    wire [63:0]   request_length;
    wire [7:0]    grant_valid;
    wire [15:0]   grant_vc;

    // slots of the column output buffers, packed by column
    wire [63:0]   fifo_write;
    wire [1047:0] fifo_in;
    wire [23:0]   fifo_read;
    wire [7:0]    fifo_empty;
    wire [7:0]    fifo_load;
    wire [63:0]   fifo_tag_write;
    wire [39:0]   fifo_tag_in;
    wire [1047:0] fifo_out;
    wire [39:0]   fifo_tag_out;

    // ring chain: agent, tile 0 to tile 7, agent
    wire [8:0]    chain_valid;
    wire [71:0]   chain_data;

    // -----------------------------------------------------------------------
    // Tiles, bottom row 0-3 and top row 4-7, west to east
    // -----------------------------------------------------------------------

    // Each tile holds the slots, tags and output register of one column's
    // output buffer: tile k of the bottom row those of column 2k, and tile
    // k + 4 above it those of column 2k + 1.

    mcr_tile u_tile0 (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (tile_rst_n[0]),
        .ring_rst_n            (tile_ring_rst_n[0]),
        .scan_en               (scan_en),
        .scan_in               (scan_in[12:0]),
        .scan_out              (scan_out[12:0]),
        .link_valid            (link_valid[0]),
        .link_head             (link_head[0]),
        .link_tail             (link_tail[0]),
        .link_vc               (link_vc[1:0]),
        .link_flit             (link_flit[127:0]),
        .link_credit           (link_credit[3:0]),
        .branch_valid          (branch_valid[0]),
        .branch_head           (branch_head[0]),
        .branch_tail           (branch_tail[0]),
        .branch_poison         (branch_poison[0]),
        .branch_data           (branch_data[127:0]),
        .credit_request_valid  (request_valid[3:0]),
        .credit_request_tag    (request_tag[3:0]),
        .credit_request_port   (request_port[23:0]),
        .credit_request_length (request_length[7:0]),
        .credit_grant_valid    (grant_valid[0]),
        .credit_grant_vc       (grant_vc[1:0]),
        .ring_in_valid         (chain_valid[0]),
        .ring_in_data          (chain_data[7:0]),
        .ring_out_valid        (chain_valid[1]),
        .ring_out_data         (chain_data[15:8]),
        .fifo_write            (fifo_write[7:0]),
        .fifo_in               (fifo_in[130:0]),
        .fifo_read             (fifo_read[2:0]),
        .fifo_empty            (fifo_empty[0]),
        .fifo_load             (fifo_load[0]),
        .fifo_tag_write        (fifo_tag_write[7:0]),
        .fifo_tag_in           (fifo_tag_in[4:0]),
        .fifo_out              (fifo_out[130:0]),
        .fifo_tag_out          (fifo_tag_out[4:0])
    );

    mcr_tile u_tile1 (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (tile_rst_n[1]),
        .ring_rst_n            (tile_ring_rst_n[1]),
        .scan_en               (scan_en),
        .scan_in               (scan_in[25:13]),
        .scan_out              (scan_out[25:13]),
        .link_valid            (link_valid[1]),
        .link_head             (link_head[1]),
        .link_tail             (link_tail[1]),
        .link_vc               (link_vc[3:2]),
        .link_flit             (link_flit[255:128]),
        .link_credit           (link_credit[7:4]),
        .branch_valid          (branch_valid[1]),
        .branch_head           (branch_head[1]),
        .branch_tail           (branch_tail[1]),
        .branch_poison         (branch_poison[1]),
        .branch_data           (branch_data[255:128]),
        .credit_request_valid  (request_valid[7:4]),
        .credit_request_tag    (request_tag[7:4]),
        .credit_request_port   (request_port[47:24]),
        .credit_request_length (request_length[15:8]),
        .credit_grant_valid    (grant_valid[1]),
        .credit_grant_vc       (grant_vc[3:2]),
        .ring_in_valid         (chain_valid[1]),
        .ring_in_data          (chain_data[15:8]),
        .ring_out_valid        (chain_valid[2]),
        .ring_out_data         (chain_data[23:16]),
        .fifo_write            (fifo_write[23:16]),
        .fifo_in               (fifo_in[392:262]),
        .fifo_read             (fifo_read[8:6]),
        .fifo_empty            (fifo_empty[2]),
        .fifo_load             (fifo_load[2]),
        .fifo_tag_write        (fifo_tag_write[23:16]),
        .fifo_tag_in           (fifo_tag_in[14:10]),
        .fifo_out              (fifo_out[392:262]),
        .fifo_tag_out          (fifo_tag_out[14:10])
    );

    mcr_tile u_tile2 (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (tile_rst_n[2]),
        .ring_rst_n            (tile_ring_rst_n[2]),
        .scan_en               (scan_en),
        .scan_in               (scan_in[38:26]),
        .scan_out              (scan_out[38:26]),
        .link_valid            (link_valid[2]),
        .link_head             (link_head[2]),
        .link_tail             (link_tail[2]),
        .link_vc               (link_vc[5:4]),
        .link_flit             (link_flit[383:256]),
        .link_credit           (link_credit[11:8]),
        .branch_valid          (branch_valid[2]),
        .branch_head           (branch_head[2]),
        .branch_tail           (branch_tail[2]),
        .branch_poison         (branch_poison[2]),
        .branch_data           (branch_data[383:256]),
        .credit_request_valid  (request_valid[11:8]),
        .credit_request_tag    (request_tag[11:8]),
        .credit_request_port   (request_port[71:48]),
        .credit_request_length (request_length[23:16]),
        .credit_grant_valid    (grant_valid[2]),
        .credit_grant_vc       (grant_vc[5:4]),
        .ring_in_valid         (chain_valid[2]),
        .ring_in_data          (chain_data[23:16]),
        .ring_out_valid        (chain_valid[3]),
        .ring_out_data         (chain_data[31:24]),
        .fifo_write            (fifo_write[39:32]),
        .fifo_in               (fifo_in[654:524]),
        .fifo_read             (fifo_read[14:12]),
        .fifo_empty            (fifo_empty[4]),
        .fifo_load             (fifo_load[4]),
        .fifo_tag_write        (fifo_tag_write[39:32]),
        .fifo_tag_in           (fifo_tag_in[24:20]),
        .fifo_out              (fifo_out[654:524]),
        .fifo_tag_out          (fifo_tag_out[24:20])
    );

    mcr_tile u_tile3 (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (tile_rst_n[3]),
        .ring_rst_n            (tile_ring_rst_n[3]),
        .scan_en               (scan_en),
        .scan_in               (scan_in[51:39]),
        .scan_out              (scan_out[51:39]),
        .link_valid            (link_valid[3]),
        .link_head             (link_head[3]),
        .link_tail             (link_tail[3]),
        .link_vc               (link_vc[7:6]),
        .link_flit             (link_flit[511:384]),
        .link_credit           (link_credit[15:12]),
        .branch_valid          (branch_valid[3]),
        .branch_head           (branch_head[3]),
        .branch_tail           (branch_tail[3]),
        .branch_poison         (branch_poison[3]),
        .branch_data           (branch_data[511:384]),
        .credit_request_valid  (request_valid[15:12]),
        .credit_request_tag    (request_tag[15:12]),
        .credit_request_port   (request_port[95:72]),
        .credit_request_length (request_length[31:24]),
        .credit_grant_valid    (grant_valid[3]),
        .credit_grant_vc       (grant_vc[7:6]),
        .ring_in_valid         (chain_valid[3]),
        .ring_in_data          (chain_data[31:24]),
        .ring_out_valid        (chain_valid[4]),
        .ring_out_data         (chain_data[39:32]),
        .fifo_write            (fifo_write[55:48]),
        .fifo_in               (fifo_in[916:786]),
        .fifo_read             (fifo_read[20:18]),
        .fifo_empty            (fifo_empty[6]),
        .fifo_load             (fifo_load[6]),
        .fifo_tag_write        (fifo_tag_write[55:48]),
        .fifo_tag_in           (fifo_tag_in[34:30]),
        .fifo_out              (fifo_out[916:786]),
        .fifo_tag_out          (fifo_tag_out[34:30])
    );

    mcr_tile u_tile4 (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (tile_rst_n[4]),
        .ring_rst_n            (tile_ring_rst_n[4]),
        .scan_en               (scan_en),
        .scan_in               (scan_in[64:52]),
        .scan_out              (scan_out[64:52]),
        .link_valid            (link_valid[4]),
        .link_head             (link_head[4]),
        .link_tail             (link_tail[4]),
        .link_vc               (link_vc[9:8]),
        .link_flit             (link_flit[639:512]),
        .link_credit           (link_credit[19:16]),
        .branch_valid          (branch_valid[4]),
        .branch_head           (branch_head[4]),
        .branch_tail           (branch_tail[4]),
        .branch_poison         (branch_poison[4]),
        .branch_data           (branch_data[639:512]),
        .credit_request_valid  (request_valid[19:16]),
        .credit_request_tag    (request_tag[19:16]),
        .credit_request_port   (request_port[119:96]),
        .credit_request_length (request_length[39:32]),
        .credit_grant_valid    (grant_valid[4]),
        .credit_grant_vc       (grant_vc[9:8]),
        .ring_in_valid         (chain_valid[4]),
        .ring_in_data          (chain_data[39:32]),
        .ring_out_valid        (chain_valid[5]),
        .ring_out_data         (chain_data[47:40]),
        .fifo_write            (fifo_write[15:8]),
        .fifo_in               (fifo_in[261:131]),
        .fifo_read             (fifo_read[5:3]),
        .fifo_empty            (fifo_empty[1]),
        .fifo_load             (fifo_load[1]),
        .fifo_tag_write        (fifo_tag_write[15:8]),
        .fifo_tag_in           (fifo_tag_in[9:5]),
        .fifo_out              (fifo_out[261:131]),
        .fifo_tag_out          (fifo_tag_out[9:5])
    );

    mcr_tile u_tile5 (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (tile_rst_n[5]),
        .ring_rst_n            (tile_ring_rst_n[5]),
        .scan_en               (scan_en),
        .scan_in               (scan_in[77:65]),
        .scan_out              (scan_out[77:65]),
        .link_valid            (link_valid[5]),
        .link_head             (link_head[5]),
        .link_tail             (link_tail[5]),
        .link_vc               (link_vc[11:10]),
        .link_flit             (link_flit[767:640]),
        .link_credit           (link_credit[23:20]),
        .branch_valid          (branch_valid[5]),
        .branch_head           (branch_head[5]),
        .branch_tail           (branch_tail[5]),
        .branch_poison         (branch_poison[5]),
        .branch_data           (branch_data[767:640]),
        .credit_request_valid  (request_valid[23:20]),
        .credit_request_tag    (request_tag[23:20]),
        .credit_request_port   (request_port[143:120]),
        .credit_request_length (request_length[47:40]),
        .credit_grant_valid    (grant_valid[5]),
        .credit_grant_vc       (grant_vc[11:10]),
        .ring_in_valid         (chain_valid[5]),
        .ring_in_data          (chain_data[47:40]),
        .ring_out_valid        (chain_valid[6]),
        .ring_out_data         (chain_data[55:48]),
        .fifo_write            (fifo_write[31:24]),
        .fifo_in               (fifo_in[523:393]),
        .fifo_read             (fifo_read[11:9]),
        .fifo_empty            (fifo_empty[3]),
        .fifo_load             (fifo_load[3]),
        .fifo_tag_write        (fifo_tag_write[31:24]),
        .fifo_tag_in           (fifo_tag_in[19:15]),
        .fifo_out              (fifo_out[523:393]),
        .fifo_tag_out          (fifo_tag_out[19:15])
    );

    mcr_tile u_tile6 (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (tile_rst_n[6]),
        .ring_rst_n            (tile_ring_rst_n[6]),
        .scan_en               (scan_en),
        .scan_in               (scan_in[90:78]),
        .scan_out              (scan_out[90:78]),
        .link_valid            (link_valid[6]),
        .link_head             (link_head[6]),
        .link_tail             (link_tail[6]),
        .link_vc               (link_vc[13:12]),
        .link_flit             (link_flit[895:768]),
        .link_credit           (link_credit[27:24]),
        .branch_valid          (branch_valid[6]),
        .branch_head           (branch_head[6]),
        .branch_tail           (branch_tail[6]),
        .branch_poison         (branch_poison[6]),
        .branch_data           (branch_data[895:768]),
        .credit_request_valid  (request_valid[27:24]),
        .credit_request_tag    (request_tag[27:24]),
        .credit_request_port   (request_port[167:144]),
        .credit_request_length (request_length[55:48]),
        .credit_grant_valid    (grant_valid[6]),
        .credit_grant_vc       (grant_vc[13:12]),
        .ring_in_valid         (chain_valid[6]),
        .ring_in_data          (chain_data[55:48]),
        .ring_out_valid        (chain_valid[7]),
        .ring_out_data         (chain_data[63:56]),
        .fifo_write            (fifo_write[47:40]),
        .fifo_in               (fifo_in[785:655]),
        .fifo_read             (fifo_read[17:15]),
        .fifo_empty            (fifo_empty[5]),
        .fifo_load             (fifo_load[5]),
        .fifo_tag_write        (fifo_tag_write[47:40]),
        .fifo_tag_in           (fifo_tag_in[29:25]),
        .fifo_out              (fifo_out[785:655]),
        .fifo_tag_out          (fifo_tag_out[29:25])
    );

    mcr_tile u_tile7 (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (tile_rst_n[7]),
        .ring_rst_n            (tile_ring_rst_n[7]),
        .scan_en               (scan_en),
        .scan_in               (scan_in[103:91]),
        .scan_out              (scan_out[103:91]),
        .link_valid            (link_valid[7]),
        .link_head             (link_head[7]),
        .link_tail             (link_tail[7]),
        .link_vc               (link_vc[15:14]),
        .link_flit             (link_flit[1023:896]),
        .link_credit           (link_credit[31:28]),
        .branch_valid          (branch_valid[7]),
        .branch_head           (branch_head[7]),
        .branch_tail           (branch_tail[7]),
        .branch_poison         (branch_poison[7]),
        .branch_data           (branch_data[1023:896]),
        .credit_request_valid  (request_valid[31:28]),
        .credit_request_tag    (request_tag[31:28]),
        .credit_request_port   (request_port[191:168]),
        .credit_request_length (request_length[63:56]),
        .credit_grant_valid    (grant_valid[7]),
        .credit_grant_vc       (grant_vc[15:14]),
        .ring_in_valid         (chain_valid[7]),
        .ring_in_data          (chain_data[63:56]),
        .ring_out_valid        (chain_valid[8]),
        .ring_out_data         (chain_data[71:64]),
        .fifo_write            (fifo_write[63:56]),
        .fifo_in               (fifo_in[1047:917]),
        .fifo_read             (fifo_read[23:21]),
        .fifo_empty            (fifo_empty[7]),
        .fifo_load             (fifo_load[7]),
        .fifo_tag_write        (fifo_tag_write[63:56]),
        .fifo_tag_in           (fifo_tag_in[39:35]),
        .fifo_out              (fifo_out[1047:917]),
        .fifo_tag_out          (fifo_tag_out[39:35])
    );

    // The flow stitches the top's own chains.
    assign scan_out[127:104] = 24'd0;

    // -----------------------------------------------------------------------
    // Row switch
    // -----------------------------------------------------------------------

    wire [7:0] credit_overflow;
    wire [7:0] request_error;

    mcr_switch u_switch (
        .clk             (clk),
        .scan_en         (scan_en),
        .grant_rst_n     (grant_rst_n),
        .column_rst_n    (column_rst_n),
        .request_valid   (request_valid),
        .request_tag     (request_tag),
        .request_port    (request_port),
        .request_length  (request_length),
        .grant_valid     (grant_valid),
        .grant_vc        (grant_vc),
        .branch_valid    (branch_valid),
        .branch_head     (branch_head),
        .branch_tail     (branch_tail),
        .branch_poison   (branch_poison),
        .branch_data     (branch_data),
        .col_valid       (col_valid),
        .col_head        (col_head),
        .col_tail        (col_tail),
        .col_poison      (col_poison),
        .col_port        (col_port),
        .col_vc          (col_vc),
        .col_data        (col_data),
        .col_ready       (col_ready),
        .credit_valid    (credit_valid),
        .credit_port     (credit_port),
        .credit_vc       (credit_vc),
        .fifo_write      (fifo_write),
        .fifo_in         (fifo_in),
        .fifo_read       (fifo_read),
        .fifo_empty      (fifo_empty),
        .fifo_load       (fifo_load),
        .fifo_tag_write  (fifo_tag_write),
        .fifo_tag_in     (fifo_tag_in),
        .fifo_out        (fifo_out),
        .fifo_tag_out    (fifo_tag_out),
        .credit_overflow (credit_overflow),
        .request_error   (request_error)
    );

    // -----------------------------------------------------------------------
    // Ring agent
    // -----------------------------------------------------------------------

    mcr_ring_agent u_ring_agent (
        .ring_clk        (ring_clk),
        .ring_rst_n      (agent_rst_n),
        .scan_en         (scan_en),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .chain_out_valid (chain_valid[0]),
        .chain_out_data  (chain_data[7:0]),
        .chain_in_valid  (chain_valid[8]),
        .chain_in_data   (chain_data[71:64]),
        .credit_overflow (credit_overflow),
        .request_error   (request_error)
    );

endmodule
