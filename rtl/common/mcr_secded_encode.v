// ============================================================================
// mcr_secded_encode.v   Hsiao (137,128) check bit encoder
// ============================================================================

module mcr_secded_encode (
    input  [127:0] data,
    output [8:0]   check
);

    // Parity-check rows: 84 columns of weight 3, then 44 of weight 5, with
    // the row weights balanced to 52 or 53
    localparam [127:0] ROW_0 = 128'hACD5AB356AB00000000000000FFFFFFF;
    localparam [127:0] ROW_1 = 128'hB356ACD5AAD000000001FFFFF000007F;
    localparam [127:0] ROW_2 = 128'hCD5AB356AB500000FFFE0003F0001F81;
    localparam [127:0] ROW_3 = 128'h35AACD5AAD5003FF003E007C1003E082;
    localparam [127:0] ROW_4 = 128'hD66B356AD550FC0F03C20784203C2104;
    localparam [127:0] ROW_5 = 128'h59AD55AB35671C711C44388841C44208;
    localparam [127:0] ROW_6 = 128'h66D4D6ACD5AB65926488C91086488410;
    localparam [127:0] ROW_7 = 128'h9AB35AB356ADAAA4A91152210A910820;
    localparam [127:0] ROW_8 = 128'h6B2D6ACD5AAED348D221A4420D221040;

    assign check[0] = ^(data & ROW_0);
    assign check[1] = ^(data & ROW_1);
    assign check[2] = ^(data & ROW_2);
    assign check[3] = ^(data & ROW_3);
    assign check[4] = ^(data & ROW_4);
    assign check[5] = ^(data & ROW_5);
    assign check[6] = ^(data & ROW_6);
    assign check[7] = ^(data & ROW_7);
    assign check[8] = ^(data & ROW_8);

endmodule
