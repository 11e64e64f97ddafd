// ============================================================================
// mcr_route_table.v  Route table of 64 minimal and 64 escape ports
// ============================================================================

module mcr_route_table (
    input          clk,
    input          rst_n,
    input          scan_en,

    input          write_enable,
    input  [6:0]   write_index,
    input  [5:0]   write_port,

    input  [6:0]   read_index,
    output [5:0]   read_port,

    output [383:0] minimal_ports,
    output [383:0] escape_ports
);

    // Entry e is the minimal port of group e for e below 64, else the escape
    // port of group e - 64. Every entry resets to its group.
    wire [5:0] port_q [0:127];

    genvar entry;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_entry
            localparam integer GROUP = entry % 64;

            wire gated_clk;

            mcr_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_enable & (write_index == entry)),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            reg [5:0] port;

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    port <= GROUP[5:0];
                end else begin
                    port <= write_port;
                end
            end

            assign port_q[entry] = port;

            if (entry < 64) begin : g_minimal
                assign minimal_ports[6*entry+5:6*entry] = port;
            end else begin : g_escape
                assign escape_ports[6*(entry-64)+5:6*(entry-64)] = port;
            end
        end
    endgenerate

    assign read_port = port_q[read_index];

endmodule
