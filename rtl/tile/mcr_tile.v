// ============================================================================
// mcr_tile.v         Multicast replicator tile of one input port
// ============================================================================

module mcr_tile #(
    parameter BRANCH_DEPTH = 8
) (
    input          clk,
    input          ring_clk,
    input          rst_n,
    input          ring_rst_n,
    input          scan_en,
    input  [12:0]  scan_in,
    output [12:0]  scan_out,

    input          link_valid,
    input          link_head,
    input          link_tail,
    input  [1:0]   link_vc,
    input  [127:0] link_flit,
    output [3:0]   link_credit,

    output         branch_valid,
    output         branch_head,
    output         branch_tail,
    output         branch_poison,
    output [127:0] branch_data,

    output [3:0]   credit_request_valid,
    output [3:0]   credit_request_tag,
    output [23:0]  credit_request_port,
    output [7:0]   credit_request_length,
    input          credit_grant_valid,
    input  [1:0]   credit_grant_vc,

    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,

    // slots and output register of one column output buffer of the top
    input  [7:0]   fifo_write,
    input  [130:0] fifo_in,
    input  [2:0]   fifo_read,
    input          fifo_empty,
    input          fifo_load,
    input  [7:0]   fifo_tag_write,
    input  [4:0]   fifo_tag_in,
    output [130:0] fifo_out,
    output [4:0]   fifo_tag_out
);

    // Chains are stitched by the layout flow
    assign scan_out = 13'd0;

    // ------------------------------------------------------------------------
    // Reset registers
    // ------------------------------------------------------------------------

    reg core_rst_n;
    reg ring_domain_rst_n;

    always @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    always @(posedge ring_clk) begin
        ring_domain_rst_n <= ring_rst_n;
    end

    // ------------------------------------------------------------------------
    // Link input
    // ------------------------------------------------------------------------

    wire         inject_single;
    wire         inject_double;
    wire [7:0]   inject_bit_a;
    wire [7:0]   inject_bit_b;
    wire         inject_applied;
    wire         store_valid;
    wire         store_head;
    wire         store_tail;
    wire [1:0]   store_vc;
    wire [136:0] store_codeword;
    wire [63:0]  store_bitmap;
    wire [1:0]   store_length;
    wire [3:0]   drop;
    wire         crc_error;
    wire         format_error;

    mcr_link_input u_link_input (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .link_valid     (link_valid),
        .link_head      (link_head),
        .link_tail      (link_tail),
        .link_vc        (link_vc),
        .link_flit      (link_flit),
        .inject_single  (inject_single),
        .inject_double  (inject_double),
        .inject_bit_a   (inject_bit_a),
        .inject_bit_b   (inject_bit_b),
        .inject_applied (inject_applied),
        .store_valid    (store_valid),
        .store_head     (store_head),
        .store_tail     (store_tail),
        .store_vc       (store_vc),
        .store_codeword (store_codeword),
        .store_bitmap   (store_bitmap),
        .store_length   (store_length),
        .drop           (drop),
        .crc_error      (crc_error),
        .format_error   (format_error)
    );

    // ------------------------------------------------------------------------
    // Flit buffer and its slot control
    // ------------------------------------------------------------------------

    wire         header_done;
    wire [1:0]   header_done_vc;
    wire [1:0]   header_done_slot;
    wire         payload_done;
    wire [1:0]   payload_done_vc;
    wire [1:0]   payload_done_slot;
    wire [11:0]  write_enable;
    wire [1:0]   store_slot;

    mcr_buffer_control u_buffer_control (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .store_valid       (store_valid),
        .store_vc          (store_vc),
        .drop              (drop),
        .header_done       (header_done),
        .header_done_vc    (header_done_vc),
        .header_done_slot  (header_done_slot),
        .payload_done      (payload_done),
        .payload_done_vc   (payload_done_vc),
        .payload_done_slot (payload_done_slot),
        .write_enable      (write_enable),
        .store_slot        (store_slot),
        .link_credit       (link_credit)
    );

    wire [1:0]   header_read_vc;
    wire [1:0]   header_read_slot;
    wire [136:0] header_codeword;
    wire [1:0]   payload_read_vc;
    wire [1:0]   payload_read_slot;
    wire [136:0] payload_codeword;
    wire [7:0]   bitmap_slot;
    wire [255:0] stored_bitmap;

    mcr_flit_buffer u_flit_buffer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .write_enable     (write_enable),
        .write_codeword   (store_codeword),
        .write_bitmap     (store_bitmap),
        .header_vc        (header_read_vc),
        .header_slot      (header_read_slot),
        .header_codeword  (header_codeword),
        .payload_vc       (payload_read_vc),
        .payload_slot     (payload_read_slot),
        .payload_codeword (payload_codeword),
        .bitmap_slot      (bitmap_slot),
        .bitmap           (stored_bitmap)
    );

    // ------------------------------------------------------------------------
    // Route table
    // ------------------------------------------------------------------------

    wire         route_write_enable;
    wire [6:0]   route_write_index;
    wire [5:0]   route_write_port;
    wire [6:0]   route_read_index;
    wire [5:0]   route_read_port;
    wire [383:0] minimal_ports;
    wire [383:0] escape_ports;

    mcr_route_table u_route_table (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write_enable  (route_write_enable),
        .write_index   (route_write_index),
        .write_port    (route_write_port),
        .read_index    (route_read_index),
        .read_port     (route_read_port),
        .minimal_ports (minimal_ports),
        .escape_ports  (escape_ports)
    );

    // ------------------------------------------------------------------------
    // Split engine and request registers
    // ------------------------------------------------------------------------

    wire [11:0]  occupancy;
    wire [11:0]  ungranted;
    wire [3:0]   granted;
    wire         start;
    wire [2:0]   alloc_entry;
    wire         split_fire;
    wire [1:0]   split_fire_vc;
    wire [5:0]   split_port;
    wire [1:0]   split_fire_length;
    wire         split_valid;
    wire [1:0]   split_vc;
    wire [2:0]   split_entry;
    wire [63:0]  split_subset;
    wire [1:0]   split_slot;
    wire [1:0]   split_length;
    wire         split_last;
    wire [1:0]   give_back_allowed;
    wire         give_back;
    wire         give_back_vc;
    wire [63:0]  give_back_subset;
    wire [1:0]   give_back_slot;
    wire [1:0]   give_back_length;
    wire         reclaim;
    wire [2:0]   reclaim_entry;
    wire [1:0]   parked;

    mcr_split_engine #(
        .BRANCH_DEPTH (BRANCH_DEPTH)
    ) u_split_engine (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .header_valid      (store_valid & store_head),
        .tail_valid        (store_valid & store_tail),
        .flit_vc           (store_vc),
        .header_bitmap     (store_bitmap),
        .header_length     (store_length),
        .header_slot       (store_slot),
        .bitmap_slot       (bitmap_slot),
        .stored_bitmap     (stored_bitmap),
        .minimal_ports     (minimal_ports),
        .escape_ports      (escape_ports),
        .occupancy         (occupancy),
        .ungranted         (ungranted),
        .granted           (granted),
        .branch_start      (start),
        .alloc_entry       (alloc_entry),
        .give_back_allowed   (give_back_allowed),
        .give_back           (give_back),
        .give_back_vc        (give_back_vc),
        .give_back_subset    (give_back_subset),
        .give_back_slot      (give_back_slot),
        .give_back_length    (give_back_length),
        .reclaim           (reclaim),
        .reclaim_entry     (reclaim_entry),
        .parked            (parked),
        .split_fire        (split_fire),
        .split_fire_vc     (split_fire_vc),
        .split_port        (split_port),
        .split_fire_length (split_fire_length),
        .split_valid       (split_valid),
        .split_vc          (split_vc),
        .split_entry       (split_entry),
        .split_subset      (split_subset),
        .split_slot        (split_slot),
        .split_length      (split_length),
        .split_last        (split_last)
    );

    mcr_request_register u_request_register (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .split_fire            (split_fire),
        .split_fire_vc         (split_fire_vc),
        .split_port            (split_port),
        .split_fire_length     (split_fire_length),
        .credit_request_valid  (credit_request_valid),
        .credit_request_tag    (credit_request_tag),
        .credit_request_port   (credit_request_port),
        .credit_request_length (credit_request_length)
    );

    // ------------------------------------------------------------------------
    // Header rewrite
    // ------------------------------------------------------------------------

    wire         header_corrected;
    wire         header_uncorrectable;
    wire         entry_write;
    wire [2:0]   entry_index;
    wire [127:0] entry_header;
    wire         entry_poison;
    wire [1:0]   entry_vc;
    wire [1:0]   entry_slot;
    wire [1:0]   entry_length;
    wire         entry_last;

    mcr_header_rewrite u_header_rewrite (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .split_valid         (split_valid),
        .split_vc            (split_vc),
        .split_entry         (split_entry),
        .split_subset        (split_subset),
        .split_slot          (split_slot),
        .split_length        (split_length),
        .split_last          (split_last),
        .header_read_vc      (header_read_vc),
        .header_read_slot    (header_read_slot),
        .header_codeword     (header_codeword),
        .header_done         (header_done),
        .header_done_vc      (header_done_vc),
        .header_done_slot    (header_done_slot),
        .corrected_error     (header_corrected),
        .uncorrectable_error (header_uncorrectable),
        .entry_write         (entry_write),
        .entry_index         (entry_index),
        .entry_header        (entry_header),
        .entry_poison        (entry_poison),
        .entry_vc            (entry_vc),
        .entry_slot          (entry_slot),
        .entry_length        (entry_length),
        .entry_last          (entry_last)
    );

    // ------------------------------------------------------------------------
    // Branch queue and output stage
    // ------------------------------------------------------------------------

    wire         output_ready;
    wire [127:0] start_header;
    wire         start_poison;
    wire [1:0]   start_vc;
    wire [1:0]   start_slot;
    wire [1:0]   start_length;
    wire         start_last;

    mcr_branch_queue #(
        .BRANCH_DEPTH (BRANCH_DEPTH)
    ) u_branch_queue (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .alloc              (split_fire),
        .alloc_vc           (split_fire_vc),
        .alloc_entry        (alloc_entry),
        .occupancy          (occupancy),
        .ungranted          (ungranted),
        .granted            (granted),
        .entry_write        (entry_write),
        .entry_index        (entry_index),
        .entry_header       (entry_header),
        .entry_poison       (entry_poison),
        .entry_vc           (entry_vc),
        .entry_slot         (entry_slot),
        .entry_length       (entry_length),
        .entry_last         (entry_last),
        .credit_grant_valid (credit_grant_valid),
        .credit_grant_vc    (credit_grant_vc),
        .give_back_allowed    (give_back_allowed),
        .give_back            (give_back),
        .give_back_vc         (give_back_vc),
        .give_back_subset     (give_back_subset),
        .give_back_slot       (give_back_slot),
        .give_back_length     (give_back_length),
        .reclaim            (reclaim),
        .reclaim_entry      (reclaim_entry),
        .parked             (parked),
        .output_ready       (output_ready),
        .start              (start),
        .start_header       (start_header),
        .start_poison       (start_poison),
        .start_vc           (start_vc),
        .start_slot         (start_slot),
        .start_length       (start_length),
        .start_last         (start_last)
    );

    wire payload_corrected;
    wire payload_uncorrectable;

    mcr_output_stage u_output_stage (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .output_ready        (output_ready),
        .start               (start),
        .start_header        (start_header),
        .start_poison        (start_poison),
        .start_vc            (start_vc),
        .start_slot          (start_slot),
        .start_length        (start_length),
        .start_last          (start_last),
        .payload_read_vc     (payload_read_vc),
        .payload_read_slot   (payload_read_slot),
        .payload_codeword    (payload_codeword),
        .payload_done        (payload_done),
        .payload_done_vc     (payload_done_vc),
        .payload_done_slot   (payload_done_slot),
        .corrected_error     (payload_corrected),
        .uncorrectable_error (payload_uncorrectable),
        .branch_valid        (branch_valid),
        .branch_head         (branch_head),
        .branch_tail         (branch_tail),
        .branch_poison       (branch_poison),
        .branch_data         (branch_data)
    );

    // ------------------------------------------------------------------------
    // Register file and ring node
    // ------------------------------------------------------------------------

    wire       ring_request;
    wire       ring_write;
    wire [7:0] ring_address;
    wire [7:0] ring_write_data;
    wire       core_ack;
    wire [7:0] core_read_data;

    mcr_register_file u_register_file (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .ring_request          (ring_request),
        .ring_write            (ring_write),
        .ring_address          (ring_address),
        .ring_write_data       (ring_write_data),
        .core_ack              (core_ack),
        .core_read_data        (core_read_data),
        .route_write_enable    (route_write_enable),
        .route_write_index     (route_write_index),
        .route_write_port      (route_write_port),
        .route_read_index      (route_read_index),
        .route_read_port       (route_read_port),
        .crc_error             (crc_error),
        .format_error          (format_error),
        .header_corrected      (header_corrected),
        .payload_corrected     (payload_corrected),
        .header_uncorrectable  (header_uncorrectable),
        .payload_uncorrectable (payload_uncorrectable),
        .inject_applied        (inject_applied),
        .inject_single         (inject_single),
        .inject_double         (inject_double),
        .inject_bit_a          (inject_bit_a),
        .inject_bit_b          (inject_bit_b)
    );

    mcr_ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_domain_rst_n),
        .ring_pin_rst_n  (ring_rst_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .ring_request    (ring_request),
        .ring_write      (ring_write),
        .ring_address    (ring_address),
        .ring_write_data (ring_write_data),
        .core_ack        (core_ack),
        .core_read_data  (core_read_data),
        .core_running    (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Column store
    // ------------------------------------------------------------------------

    // The slots, tags and output register of one column output buffer of
    // the top lie here, because the top's channels have no room for them.
    // They share nothing with the tile's own logic but the clock, the core
    // reset and scan_en.
    mcr_column_store #(
        .COLUMN_DEPTH (8),
        .FLIT_WIDTH   (131)
    ) u_column_store (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .fifo_write     (fifo_write),
        .fifo_in        (fifo_in),
        .fifo_read      (fifo_read),
        .fifo_empty     (fifo_empty),
        .fifo_load      (fifo_load),
        .fifo_tag_write (fifo_tag_write),
        .fifo_tag_in    (fifo_tag_in),
        .fifo_out       (fifo_out),
        .fifo_tag_out   (fifo_tag_out)
    );

endmodule
