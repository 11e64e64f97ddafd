// ============================================================================
// brezice_mcr_scan_tb.sv   Scan shift through every chain of the block
// ============================================================================
`timescale 1ns/1ps

module brezice_mcr_scan_tb;

    localparam int CHAINS      = 128;
    localparam int TILES       = 8;
    localparam int TILE_CHAINS = 13;
    localparam int TOP_FIRST   = TILES * TILE_CHAINS;
    localparam int MAX_LENGTH  = 600;
    localparam int MAX_CYCLES  = 2 * MAX_LENGTH + 1;

    // Both clocks at 100 MHz. The clk chains shift first while ring_clk is
    // held low, then the ring_clk chains while clk is held low, so that a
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

    // Shift mode, resets inactive, functional inputs idle
    reg            rst_n = 1'b1;
    reg            ring_rst_n = 1'b1;
    reg            scan_en = 1'b1;
    reg  [127:0]   scan_in = 128'd0;
    reg  [7:0]     link_valid = 8'd0;
    reg  [7:0]     link_head = 8'd0;
    reg  [7:0]     link_tail = 8'd0;
    reg  [15:0]    link_vc = 16'd0;
    reg  [1023:0]  link_flit = 1024'd0;
    reg  [7:0]     col_ready = 8'd0;
    reg  [7:0]     credit_valid = 8'd0;
    reg  [23:0]    credit_port = 24'd0;
    reg  [15:0]    credit_vc = 16'd0;
    reg            ring_in_valid = 1'b0;
    reg  [7:0]     ring_in_data = 8'd0;

    wire [127:0]   scan_out;
    wire [31:0]    link_credit;
    wire [7:0]     col_valid;
    wire [7:0]     col_head;
    wire [7:0]     col_tail;
    wire [7:0]     col_poison;
    wire [23:0]    col_port;
    wire [15:0]    col_vc;
    wire [1023:0]  col_data;
    wire           ring_out_valid;
    wire [7:0]     ring_out_data;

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

    // Chain table from the plusargs, patterns from the seed
    int chain_length [CHAINS];
    bit chain_invert [CHAINS];
    bit chain_ring [CHAINS];
    bit pattern [CHAINS][MAX_CYCLES];
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int checked [CHAINS];
    int seed;
    int setup_errors;
    int total_flops;

    function automatic bit chain_value(input int chain, input string field, output int value);
        return $value$plusargs($sformatf("chain%0d_%s=%%d", chain, field), value);
    endfunction

    // Tile t's chain c is bit 13t + c, and its last chain is on ring_clk.
    // The top's chains follow, the last of them on ring_clk.
    function automatic bit ring_bit(input int chain);
        if (chain >= TOP_FIRST)
            return chain == CHAINS - 1;
        return chain % TILE_CHAINS == TILE_CHAINS - 1;
    endfunction

    initial begin
        int length;
        int invert;
        int ring;
        setup_errors = 0;
        total_flops = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            length = 0;
            invert = 0;
            ring = 0;
            if (!chain_value(chain, "length", length) || !chain_value(chain, "invert", invert)
                    || !chain_value(chain, "ring", ring)) begin
                $display("SCAN FAIL chain %0d: no length, polarity or clock given", chain);
                length = 0;
                setup_errors++;
            end else if (length < 1 || length > MAX_LENGTH) begin
                $display("SCAN FAIL chain %0d: length %0d is outside 1 to %0d", chain, length, MAX_LENGTH);
                length = 0;
                setup_errors++;
            end else if (ring[0] != ring_bit(chain)) begin
                $display("SCAN FAIL chain %0d: on %s in the chain table, on %s by its number",
                         chain, ring[0] ? "ring_clk" : "clk", ring_bit(chain) ? "ring_clk" : "clk");
                setup_errors++;
            end
            chain_length[chain] = length;
            chain_invert[chain] = invert[0];
            chain_ring[chain] = ring[0];
            total_flops += chain_length[chain];
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            checked[chain] = 0;
            for (int step = 0; step < MAX_CYCLES; step++)
                pattern[chain][step] = $urandom_range(1, 0);
        end
    end

    // After k rising edges of its clock a chain of n flops shows at its
    // output the bit driven k - n edges earlier, inverted where the chain's
    // cells invert.
    task automatic check_output(input int chain, input int edges);
        int length;
        logic expected;
        length = chain_length[chain];
        if (length == 0 || edges < length || edges > 2 * length)
            return;
        expected = pattern[chain][edges - length] ^ chain_invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain]))
                unknowns[chain]++;
            else
                mismatches[chain]++;
            if (mismatches[chain] + unknowns[chain] <= 3)
                $display("  chain %0d after %0d edges: scan_out %b, expected %b",
                         chain, edges, scan_out[chain], expected);
        end
    endtask

    function automatic int longest(input bit ring);
        int result = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            if (chain_ring[chain] == ring && chain_length[chain] > result)
                result = chain_length[chain];
        return result;
    endfunction

    // Chains on clk
    initial begin
        int steps;
        #1;
        steps = 2 * longest(1'b0);
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++)
            if (!chain_ring[chain])
                scan_in[chain] = pattern[chain][0];
        for (int edges = 1; edges <= steps; edges++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (chain_ring[chain])
                    continue;
                check_output(chain, edges);
                scan_in[chain] = pattern[chain][edges];
            end
        end
        core_done = 1'b1;
    end

    // Chains on ring_clk
    initial begin
        int steps;
        #1;
        steps = 2 * longest(1'b1);
        @(negedge ring_clk);
        for (int chain = 0; chain < CHAINS; chain++)
            if (chain_ring[chain])
                scan_in[chain] = pattern[chain][0];
        for (int edges = 1; edges <= steps; edges++) begin
            @(negedge ring_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (!chain_ring[chain])
                    continue;
                check_output(chain, edges);
                scan_in[chain] = pattern[chain][edges];
            end
        end
        ring_done = 1'b1;
    end

    // Verdict
    initial begin
        int failed;
        wait (core_done && ring_done);
        failed = setup_errors;
        $display("Chain  Clock     Flops  Inverted  Checked  Mismatches  Unknown");
        for (int chain = 0; chain < CHAINS; chain++)
            $display("%5d  %s  %5d  %s  %7d  %10d  %7d",
                     chain, chain_ring[chain] ? "ring_clk" : "clk     ", chain_length[chain],
                     chain_invert[chain] ? "yes     " : "no      ", checked[chain], mismatches[chain], unknowns[chain]);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_length[chain] == 0)
                continue;
            if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] != chain_length[chain] + 1) begin
                $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d bits wrong, %0d unknown",
                         chain, chain_length[chain], mismatches[chain], checked[chain], unknowns[chain]);
                failed++;
            end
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
