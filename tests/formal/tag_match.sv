// Tag match against the corrected tag

module tag_match_check (
    input logic [31:0] stored,
    input logic [25:0] compare_tag
);

    logic [5:0]  compare_check;
    logic [25:0] corrected;
    logic        single;
    logic        double;
    logic        hit;
    logic [5:0]  data_check;
    logic [5:0]  syndrome;
    logic [25:0] column_hit;
    logic        reference_single;

    /* verilator lint_off PINCONNECTEMPTY */
    secded_32_26 u_compare (
        .encode_data(compare_tag),
        .encode_check(compare_check),
        .decode_data(stored[25:0]),
        .decode_check(stored[31:26]),
        .decode_corrected(corrected),
        .decode_single(single),
        .decode_double(double)
    );

    secded_32_26 u_syndrome (
        .encode_data(stored[25:0]),
        .encode_check(data_check),
        .decode_data(26'd0),
        .decode_check(6'd0),
        .decode_corrected(),
        .decode_single(),
        .decode_double()
    );

    // Take each data column from the encoder of that bit alone
    for (genvar bit_index = 0; bit_index < 26; bit_index++) begin : g_column
        logic [5:0] column;
        secded_32_26 u_column (
            .encode_data(26'd1 << bit_index),
            .encode_check(column),
            .decode_data(26'd0),
            .decode_check(6'd0),
            .decode_corrected(),
            .decode_single(),
            .decode_double()
        );
        assign column_hit[bit_index] = syndrome == column;
    end
    /* verilator lint_on PINCONNECTEMPTY */

    tag_match u_match (
        .stored(stored),
        .compare_tag(compare_tag),
        .compare_check(compare_check),
        .hit(hit)
    );

    assign syndrome = data_check ^ stored[31:26];
    assign reference_single = |column_hit | ((syndrome != 6'd0) & ((syndrome & (syndrome - 6'd1)) == 6'd0));

    // Check the decoder's classification against the columns, and the match against the correction
    always_comb begin
        assert (single == reference_single);
        assert (double == ((syndrome != 6'd0) & ~reference_single));
        assert (hit == (~double & (corrected == compare_tag)));
    end

endmodule
