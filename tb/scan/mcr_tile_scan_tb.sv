// ============================================================================
// mcr_tile_scan_tb.sv   Scan shift through every chain of the tile
// ============================================================================
`timescale 1ns/1ps

module mcr_tile_scan_tb;

    localparam int CHAINS     = 13;
    localparam int RING_CHAIN = 12;
    localparam int MAX_LENGTH = 600;
    localparam int MAX_CYCLES = 2 * MAX_LENGTH + 1;

    // Both clocks at 100 MHz. The clk chains shift first while ring_clk is
    // held low, then the ring_clk chain while clk is held low, so that a
    // chain on the wrong clock does not move.
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    bit core_done = 1'b0;
    bit ring_done = 1'b0;

    always #5.0
        if (!core_done)
            clk = ~clk;

    initial begin
        #3.1;
        forever #5.0
            if (core_done)
                ring_clk = ~ring_clk;
    end

    // Shift mode, resets asserted, functional inputs idle
    reg         rst_n = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg         scan_en = 1'b1;
    reg [12:0]  scan_in = 13'd0;
    reg         link_valid = 1'b0;
    reg         link_head = 1'b0;
    reg         link_tail = 1'b0;
    reg [1:0]   link_vc = 2'd0;
    reg [127:0] link_flit = 128'd0;
    reg         credit_grant_valid = 1'b0;
    reg [1:0]   credit_grant_vc = 2'd0;
    reg         ring_in_valid = 1'b0;
    reg [7:0]   ring_in_data = 8'd0;
    reg [7:0]   fifo_write = 8'd0;
    reg [130:0] fifo_in = 131'd0;
    reg [2:0]   fifo_read = 3'd0;
    reg         fifo_empty = 1'b1;
    reg         fifo_load = 1'b0;
    reg [7:0]   fifo_tag_write = 8'd0;
    reg [4:0]   fifo_tag_in = 5'd0;

    wire [12:0]  scan_out;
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
        .fifo_out              (),
        .fifo_tag_out          ()
    );

    // Chain lengths from the plusargs, patterns from the seed
    int chain_length [CHAINS];
    bit pattern [CHAINS][MAX_CYCLES];
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int seed;
    int setup_errors;
    int total_flops;

    initial begin
        setup_errors = 0;
        total_flops = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), chain_length[chain])) begin
                $display("SCAN no length given for chain %0d", chain);
                chain_length[chain] = 0;
                setup_errors++;
            end else if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
                $display("SCAN chain %0d length %0d is outside 1 to %0d", chain, chain_length[chain], MAX_LENGTH);
                setup_errors++;
            end
            total_flops += chain_length[chain];
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            for (int step = 0; step < MAX_CYCLES; step++)
                pattern[chain][step] = $urandom_range(1, 0);
        end
    end

    // A chain of n flops with only QN outputs inverts when n is odd. After
    // k rising edges the output shows the bit driven k - n edges earlier.
    task automatic check_output(input int chain, input int edges);
        int length;
        logic expected;
        length = chain_length[chain];
        if (length == 0 || edges < length || edges > 2 * length)
            return;
        expected = pattern[chain][edges - length] ^ length[0];
        if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain]))
                unknowns[chain]++;
            else
                mismatches[chain]++;
            if (mismatches[chain] + unknowns[chain] <= 3)
                $display("SCAN chain %0d after %0d edges: scan_out %b, expected %b",
                         chain, edges, scan_out[chain], expected);
        end
    endtask

    function automatic int longest(input int first, input int last);
        int result = 0;
        for (int chain = first; chain <= last; chain++)
            if (chain_length[chain] > result)
                result = chain_length[chain];
        return result;
    endfunction

    // Chains on clk
    initial begin
        int steps;
        #1;
        steps = 2 * longest(0, RING_CHAIN - 1);
        @(negedge clk);
        for (int chain = 0; chain < RING_CHAIN; chain++)
            scan_in[chain] = pattern[chain][0];
        for (int edges = 1; edges <= steps; edges++) begin
            @(negedge clk);
            for (int chain = 0; chain < RING_CHAIN; chain++) begin
                check_output(chain, edges);
                scan_in[chain] = pattern[chain][edges];
            end
        end
        core_done = 1'b1;
    end

    // Chain on ring_clk
    initial begin
        int steps;
        #1;
        steps = 2 * chain_length[RING_CHAIN];
        @(negedge ring_clk);
        scan_in[RING_CHAIN] = pattern[RING_CHAIN][0];
        for (int edges = 1; edges <= steps; edges++) begin
            @(negedge ring_clk);
            check_output(RING_CHAIN, edges);
            scan_in[RING_CHAIN] = pattern[RING_CHAIN][edges];
        end
        ring_done = 1'b1;
    end

    // Verdict
    initial begin
        int failed;
        wait (core_done && ring_done);
        failed = setup_errors;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SCAN chain %2d  %s  %3d flops  %4d mismatches  %4d unknown",
                     chain, chain == RING_CHAIN ? "ring_clk" : "clk     ", chain_length[chain],
                     mismatches[chain], unknowns[chain]);
            if (mismatches[chain] != 0 || unknowns[chain] != 0)
                failed++;
        end
        if (failed != 0) begin
            $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("SCAN PASS %0d chains, %0d flops", CHAINS, total_flops);
        $finish;
    end

    initial begin
        #50us;
        $display("SCAN FAIL watchdog at 50 us");
        $fatal(1);
    end

endmodule
