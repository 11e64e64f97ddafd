// ============================================================================
// mcr_crc16.v        Parallel CRC-16 over a 112-bit header
// ============================================================================

module mcr_crc16 (
    input  [111:0] message,
    output [15:0]  crc
);

    // CRC of an all-zero message, which is the contribution of the initial
    // value 0xFFFF
    localparam [15:0] ZERO_MESSAGE_CRC = 16'hA96A;

    // Message bits feeding each CRC bit, polynomial 0x1021, bit 111 first
    localparam [111:0] MASK_0  = 112'h7D0581572D4F859B040B1C581911;
    localparam [111:0] MASK_1  = 112'hFA0B02AE5A9F0B36081638B03222;
    localparam [111:0] MASK_2  = 112'hF416055CB53E166C102C71606444;
    localparam [111:0] MASK_3  = 112'hE82C0AB96A7C2CD82058E2C0C888;
    localparam [111:0] MASK_4  = 112'hD0581572D4F859B040B1C5819110;
    localparam [111:0] MASK_5  = 112'hDDB5ABB284BF36FB8568975B3B31;
    localparam [111:0] MASK_6  = 112'hBB6B5765097E6DF70AD12EB67662;
    localparam [111:0] MASK_7  = 112'h76D6AECA12FCDBEE15A25D6CECC4;
    localparam [111:0] MASK_8  = 112'hEDAD5D9425F9B7DC2B44BAD9D988;
    localparam [111:0] MASK_9  = 112'hDB5ABB284BF36FB8568975B3B310;
    localparam [111:0] MASK_10 = 112'hB6B5765097E6DF70AD12EB676620;
    localparam [111:0] MASK_11 = 112'h6D6AECA12FCDBEE15A25D6CECC40;
    localparam [111:0] MASK_12 = 112'hA7D0581572D4F859B040B1C58191;
    localparam [111:0] MASK_13 = 112'h4FA0B02AE5A9F0B36081638B0322;
    localparam [111:0] MASK_14 = 112'h9F416055CB53E166C102C7160644;
    localparam [111:0] MASK_15 = 112'h3E82C0AB96A7C2CD82058E2C0C88;

    assign crc[0]  = ZERO_MESSAGE_CRC[0]  ^ (^(message & MASK_0));
    assign crc[1]  = ZERO_MESSAGE_CRC[1]  ^ (^(message & MASK_1));
    assign crc[2]  = ZERO_MESSAGE_CRC[2]  ^ (^(message & MASK_2));
    assign crc[3]  = ZERO_MESSAGE_CRC[3]  ^ (^(message & MASK_3));
    assign crc[4]  = ZERO_MESSAGE_CRC[4]  ^ (^(message & MASK_4));
    assign crc[5]  = ZERO_MESSAGE_CRC[5]  ^ (^(message & MASK_5));
    assign crc[6]  = ZERO_MESSAGE_CRC[6]  ^ (^(message & MASK_6));
    assign crc[7]  = ZERO_MESSAGE_CRC[7]  ^ (^(message & MASK_7));
    assign crc[8]  = ZERO_MESSAGE_CRC[8]  ^ (^(message & MASK_8));
    assign crc[9]  = ZERO_MESSAGE_CRC[9]  ^ (^(message & MASK_9));
    assign crc[10] = ZERO_MESSAGE_CRC[10] ^ (^(message & MASK_10));
    assign crc[11] = ZERO_MESSAGE_CRC[11] ^ (^(message & MASK_11));
    assign crc[12] = ZERO_MESSAGE_CRC[12] ^ (^(message & MASK_12));
    assign crc[13] = ZERO_MESSAGE_CRC[13] ^ (^(message & MASK_13));
    assign crc[14] = ZERO_MESSAGE_CRC[14] ^ (^(message & MASK_14));
    assign crc[15] = ZERO_MESSAGE_CRC[15] ^ (^(message & MASK_15));

endmodule
