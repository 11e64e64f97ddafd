// ============================================================================
// mcr_tile_xcheck_tb.sv   Four-state reset check of the tile
// ============================================================================
`timescale 1ns/1ps

module mcr_tile_xcheck_tb;

    // Clocks and resets
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    always #0.5 clk = ~clk;
    always #5.3 ring_clk = ~ring_clk;

    // Inputs held at known values
    reg         link_valid = 1'b0;
    reg         link_head = 1'b0;
    reg         link_tail = 1'b0;
    reg [1:0]   link_vc = 2'd0;
    reg [127:0] link_flit = 128'd0;
    reg         credit_grant_valid = 1'b0;
    reg [1:0]   credit_grant_vc = 2'd0;
    reg         ring_in_valid = 1'b0;
    reg [7:0]   ring_in_data = 8'd0;
    reg         scan_en = 1'b0;
    reg [12:0]  scan_in = 13'd0;
    reg [7:0]   fifo_write = 8'd0;
    reg [130:0] fifo_in = 131'd0;
    reg [2:0]   fifo_read = 3'd0;
    reg         fifo_empty = 1'b1;
    reg         fifo_load = 1'b0;
    reg [7:0]   fifo_tag_write = 8'd0;
    reg [4:0]   fifo_tag_in = 5'd0;

    wire [3:0]   link_credit;
    wire         branch_valid;
    wire         branch_head;
    wire         branch_tail;
    wire         branch_poison;
    wire [127:0] branch_data;
    wire [3:0]   credit_request_valid;
    wire [3:0]   credit_request_tag;
    wire [23:0]  credit_request_port;
    wire [7:0]   credit_request_length;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire [12:0]  scan_out;
    wire [130:0] fifo_out;
    wire [4:0]   fifo_tag_out;

    mcr_tile dut (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (rst_n),
        .ring_rst_n            (ring_rst_n),
        .scan_en               (scan_en),
        .scan_in               (scan_in),
        .scan_out              (scan_out),
        .link_valid            (link_valid),
        .link_head             (link_head),
        .link_tail             (link_tail),
        .link_vc               (link_vc),
        .link_flit             (link_flit),
        .link_credit           (link_credit),
        .branch_valid          (branch_valid),
        .branch_head           (branch_head),
        .branch_tail           (branch_tail),
        .branch_poison         (branch_poison),
        .branch_data           (branch_data),
        .credit_request_valid  (credit_request_valid),
        .credit_request_tag    (credit_request_tag),
        .credit_request_port   (credit_request_port),
        .credit_request_length (credit_request_length),
        .credit_grant_valid    (credit_grant_valid),
        .credit_grant_vc       (credit_grant_vc),
        .ring_in_valid         (ring_in_valid),
        .ring_in_data          (ring_in_data),
        .ring_out_valid        (ring_out_valid),
        .ring_out_data         (ring_out_data),
        .fifo_write            (fifo_write),
        .fifo_in               (fifo_in),
        .fifo_read             (fifo_read),
        .fifo_empty            (fifo_empty),
        .fifo_load             (fifo_load),
        .fifo_tag_write        (fifo_tag_write),
        .fifo_tag_in           (fifo_tag_in),
        .fifo_out              (fifo_out),
        .fifo_tag_out          (fifo_tag_out)
    );

    // Control outputs. The data bits of fifo_out have no reset value and
    // are not judged. fifo_load stays 0, so the column store's framing bits
    // and tag keep the value that the reset gave them.
    wire [22:0] control = {link_credit, branch_valid, branch_head, branch_tail,
                           branch_poison, credit_request_valid, ring_out_valid,
                           fifo_out[130:128], fifo_tag_out};

    integer cycle;
    integer unknown_cycles;

    // Both resets over their minimum lengths, then 200 cycles of checks
    initial begin
        unknown_cycles = 0;
        repeat (100) @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk);
            if (^control === 1'bx) begin
                unknown_cycles = unknown_cycles + 1;
                if (unknown_cycles <= 5)
                    $display("XCHECK unknown control output %b in cycle %0d after reset", control, cycle);
            end
        end
        if (unknown_cycles != 0) begin
            $display("XCHECK FAIL %0d cycles with an unknown control output", unknown_cycles);
            $fatal(1);
        end
        $display("XCHECK PASS");
        $finish;
    end

endmodule
