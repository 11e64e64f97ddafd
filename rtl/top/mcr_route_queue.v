// ============================================================================
// mcr_route_queue.v    Route queue and switch input register of a tile
// ============================================================================

module mcr_route_queue (
    input          clk,
    input          rst_n,
    input          scan_en,

    // granted branch, from the grant stage
    input          push,
    input  [2:0]   push_column,

    // tile branch pins
    input          branch_valid,
    input          branch_head,
    input          branch_tail,
    input          branch_poison,
    input  [127:0] branch_data,

    // switch input register
    output [7:0]   switch_target,
    output [130:0] switch_flit
);

    // -----------------------------------------------------------------------
    // Columns of the granted branches, oldest at the read pointer
    // -----------------------------------------------------------------------

    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] count;
    reg [2:0] column [0:7];

    wire empty = (count == 4'd0);
    wire take  = branch_valid & ~empty;
    wire pop   = take & branch_tail;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {2'd0, push};
            read_pointer  <= read_pointer + {2'd0, pop};
            count         <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                column[k] <= 3'd0;
            end
        end else if (push) begin
            column[write_pointer] <= push_column;
        end
    end

    // -----------------------------------------------------------------------
    // Switch input register
    // -----------------------------------------------------------------------

    reg [7:0] target;

    always @(posedge clk) begin
        if (!rst_n) begin
            target <= 8'd0;
        end else begin
            target <= {8{take}} & (8'b0000_0001 << column[read_pointer]);
        end
    end

    wire       flit_clk;
    reg [130:0] flit;

    mcr_clock_gate u_flit_gate (
        .clk       (clk),
        .enable    (branch_valid),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (flit_clk)
    );

    always @(posedge flit_clk) begin
        flit <= {branch_poison, branch_tail, branch_head, branch_data};
    end

    assign switch_target = target;
    assign switch_flit   = flit;

endmodule
