// ============================================================================
// brezice_mcr_xcheck_tb.sv   Four-state reset check of the block
// ============================================================================
`timescale 1ns/1ps

module brezice_mcr_xcheck_tb;

    // Clocks and resets
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    always #0.5 clk = ~clk;
    always #5.3 ring_clk = ~ring_clk;

    // Inputs held at known values
    reg [7:0]    link_valid = 8'd0;
    reg [7:0]    link_head = 8'd0;
    reg [7:0]    link_tail = 8'd0;
    reg [15:0]   link_vc = 16'd0;
    reg [1023:0] link_flit = 1024'd0;
    reg [7:0]    col_ready = 8'hFF;
    reg [7:0]    credit_valid = 8'd0;
    reg [23:0]   credit_port = 24'd0;
    reg [15:0]   credit_vc = 16'd0;
    reg          ring_in_valid = 1'b0;
    reg [7:0]    ring_in_data = 8'd0;
    reg          scan_en = 1'b0;
    reg [127:0]  scan_in = 128'd0;

    wire [31:0]   link_credit;
    wire [7:0]    col_valid;
    wire [7:0]    col_head;
    wire [7:0]    col_tail;
    wire [7:0]    col_poison;
    wire [23:0]   col_port;
    wire [15:0]   col_vc;
    wire [1023:0] col_data;
    wire          ring_out_valid;
    wire [7:0]    ring_out_data;
    wire [127:0]  scan_out;

    brezice_mcr dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .link_valid     (link_valid),
        .link_head      (link_head),
        .link_tail      (link_tail),
        .link_vc        (link_vc),
        .link_flit      (link_flit),
        .link_credit    (link_credit),
        .col_valid      (col_valid),
        .col_head       (col_head),
        .col_tail       (col_tail),
        .col_poison     (col_poison),
        .col_port       (col_port),
        .col_vc         (col_vc),
        .col_data       (col_data),
        .col_ready      (col_ready),
        .credit_valid   (credit_valid),
        .credit_port    (credit_port),
        .credit_vc      (credit_vc),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Control outputs
    wire [64:0] control = {link_credit, col_valid, col_head, col_tail, col_poison, ring_out_valid};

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
