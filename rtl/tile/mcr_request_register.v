// ============================================================================
// mcr_request_register.v   Credit request registers with per-VC tags
// ============================================================================

module mcr_request_register (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         split_fire,
    input  [1:0]  split_fire_vc,
    input  [5:0]  split_port,
    input  [1:0]  split_fire_length,

    output [3:0]  credit_request_valid,
    output [3:0]  credit_request_tag,
    output [23:0] credit_request_port,
    output [7:0]  credit_request_length
);

    wire [3:0] request = split_fire ? (4'd1 << split_fire_vc) : 4'd0;

    reg [3:0] valid_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 4'd0;
        end else begin
            valid_q <= request;
        end
    end

    assign credit_request_valid = valid_q;

    // Port, length and tag of each VC change only with a new request
    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : g_vc
            wire gated_clk;

            mcr_clock_gate u_gate (
                .clk       (clk),
                .enable    (request[v]),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            reg [5:0] port_q;
            reg [1:0] length_q;
            reg       tag_q;

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    port_q   <= 6'd0;
                    length_q <= 2'd0;
                    tag_q    <= 1'b0;
                end else begin
                    port_q   <= split_port;
                    length_q <= split_fire_length;
                    tag_q    <= ~tag_q;
                end
            end

            assign credit_request_port[6*v+5:6*v]   = port_q;
            assign credit_request_length[2*v+1:2*v] = length_q;
            assign credit_request_tag[v]            = tag_q;
        end
    endgenerate

endmodule
