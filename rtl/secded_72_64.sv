// Hsiao (72,64) code

module secded_72_64 (
    input  logic [63:0] encode_data,
    output logic [7:0]  encode_check,
    input  logic [63:0] decode_data,
    input  logic [7:0]  decode_check,
    output logic [63:0] decode_corrected,
    output logic        decode_single,
    output logic        decode_double
);

    // Columns 0 to 55 are the weight-3 triples in lexicographic order, and
    // columns 56 to 63 the cyclic weight-5 windows, so every row holds 26 ones.
    localparam logic [63:0] ROW [8] = '{
        64'hF1000000001FFFFF,
        64'hE300000FFFE0003F,
        64'hC7003FF003E007C1,
        64'h8F0FC0F03C207842,
        64'h1F71C711C4438884,
        64'h3EB65926488C9108,
        64'h7CDAAA4A91152210,
        64'hF8ED348D221A4420
    };

    logic [7:0]  syndrome;
    logic [63:0] data_match;
    logic        check_match;
    logic        syndrome_zero;

    // Compute check bits and syndrome
    for (genvar row = 0; row < 8; row++) begin : g_row
        assign encode_check[row] = ^(encode_data & ROW[row]);
        assign syndrome[row] = ^(decode_data & ROW[row]) ^ decode_check[row];
    end

    // Match syndrome against data columns
    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_column
        assign data_match[bit_index] = syndrome == {ROW[7][bit_index], ROW[6][bit_index], ROW[5][bit_index], ROW[4][bit_index],
                                                    ROW[3][bit_index], ROW[2][bit_index], ROW[1][bit_index], ROW[0][bit_index]};
    end

    // Classify syndrome
    assign syndrome_zero = syndrome == 8'd0;
    assign check_match = !syndrome_zero & ((syndrome & (syndrome - 8'd1)) == 8'd0);
    assign decode_corrected = decode_data ^ data_match;
    assign decode_single = check_match | (|data_match);
    assign decode_double = !syndrome_zero & !decode_single;

endmodule
