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

    // Classify syndrome. Every odd-weight syndrome is a column of this code, so its parity alone
    // tells a single error from a double one, without the column match.
    assign decode_corrected = decode_data ^ data_match;
    assign decode_single = ^syndrome;
    assign decode_double = |syndrome & ~^syndrome;

endmodule
