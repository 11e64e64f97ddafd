// ============================================================================
// mcr_secded_decode.v   Hsiao (137,128) decoder and corrector
// ============================================================================

module mcr_secded_decode (
    input  [136:0] codeword,
    output [127:0] data,
    output         corrected,
    output         uncorrectable
);

    // Parity-check rows, the same as in mcr_secded_encode
    localparam [127:0] ROW_0 = 128'hACD5AB356AB00000000000000FFFFFFF;
    localparam [127:0] ROW_1 = 128'hB356ACD5AAD000000001FFFFF000007F;
    localparam [127:0] ROW_2 = 128'hCD5AB356AB500000FFFE0003F0001F81;
    localparam [127:0] ROW_3 = 128'h35AACD5AAD5003FF003E007C1003E082;
    localparam [127:0] ROW_4 = 128'hD66B356AD550FC0F03C20784203C2104;
    localparam [127:0] ROW_5 = 128'h59AD55AB35671C711C44388841C44208;
    localparam [127:0] ROW_6 = 128'h66D4D6ACD5AB65926488C91086488410;
    localparam [127:0] ROW_7 = 128'h9AB35AB356ADAAA4A91152210A910820;
    localparam [127:0] ROW_8 = 128'h6B2D6ACD5AAED348D221A4420D221040;

    // Syndrome
    wire [8:0] syndrome;

    assign syndrome[0] = codeword[128] ^ (^(codeword[127:0] & ROW_0));
    assign syndrome[1] = codeword[129] ^ (^(codeword[127:0] & ROW_1));
    assign syndrome[2] = codeword[130] ^ (^(codeword[127:0] & ROW_2));
    assign syndrome[3] = codeword[131] ^ (^(codeword[127:0] & ROW_3));
    assign syndrome[4] = codeword[132] ^ (^(codeword[127:0] & ROW_4));
    assign syndrome[5] = codeword[133] ^ (^(codeword[127:0] & ROW_5));
    assign syndrome[6] = codeword[134] ^ (^(codeword[127:0] & ROW_6));
    assign syndrome[7] = codeword[135] ^ (^(codeword[127:0] & ROW_7));
    assign syndrome[8] = codeword[136] ^ (^(codeword[127:0] & ROW_8));

    // Data bit correction
    wire [127:0] data_flip;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin : g_column
            wire [8:0] column = {ROW_8[bit_index], ROW_7[bit_index], ROW_6[bit_index],
                                 ROW_5[bit_index], ROW_4[bit_index], ROW_3[bit_index],
                                 ROW_2[bit_index], ROW_1[bit_index], ROW_0[bit_index]};
            assign data_flip[bit_index] = (syndrome == column);
        end
    endgenerate

    assign data = codeword[127:0] ^ data_flip;

    // A check bit error leaves a syndrome of weight one
    wire [8:0] check_flip;

    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_check
            assign check_flip[bit_index] = (syndrome == (9'd1 << bit_index));
        end
    endgenerate

    // Classification
    wire single_error = (|data_flip) | (|check_flip);

    assign corrected     = single_error;
    assign uncorrectable = (|syndrome) & ~single_error;

endmodule
