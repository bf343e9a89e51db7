// Hsiao (32,26) code

module secded_32_26 (
    input  logic [25:0] encode_data,
    output logic [5:0]  encode_check,
    input  logic [25:0] decode_data,
    input  logic [5:0]  decode_check,
    output logic [25:0] decode_corrected,
    output logic        decode_single,
    output logic        decode_double
);

    // Columns 0 to 19 are the weight-3 triples in lexicographic order, and
    // columns 20 to 25 the cyclic weight-5 windows, so every row holds 15 ones.
    localparam logic [25:0] ROW [6] = '{
        26'h3D003FF,
        26'h3B0FC0F,
        26'h3771C71,
        26'h2FB6592,
        26'h1FDAAA4,
        26'h3EED348
    };

    logic [5:0]  syndrome;
    logic [25:0] data_match;
    logic        check_match;
    logic        syndrome_zero;

    // Compute check bits and syndrome
    for (genvar row = 0; row < 6; row++) begin : g_row
        assign encode_check[row] = ^(encode_data & ROW[row]);
        assign syndrome[row] = ^(decode_data & ROW[row]) ^ decode_check[row];
    end

    // Match syndrome against data columns
    for (genvar bit_index = 0; bit_index < 26; bit_index++) begin : g_column
        assign data_match[bit_index] = syndrome == {ROW[5][bit_index], ROW[4][bit_index], ROW[3][bit_index],
                                                    ROW[2][bit_index], ROW[1][bit_index], ROW[0][bit_index]};
    end

    // Classify syndrome
    assign syndrome_zero = syndrome == 6'd0;
    assign check_match = !syndrome_zero & ((syndrome & (syndrome - 6'd1)) == 6'd0);
    assign decode_corrected = decode_data ^ data_match;
    assign decode_single = check_match | (|data_match);
    assign decode_double = !syndrome_zero & !decode_single;

endmodule
