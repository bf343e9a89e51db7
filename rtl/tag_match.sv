// Tag match ahead of correction

module tag_match (
    input  logic [31:0] stored,
    input  logic [25:0] compare_tag,
    input  logic [5:0]  compare_check,
    output logic        hit
);

    logic [25:0] tag_difference;
    logic [5:0]  check_difference;
    logic [31:0] any;
    logic [31:0] many;

    assign tag_difference = stored[25:0] ^ compare_tag;
    assign check_difference = stored[31:26] ^ compare_check;

    // Count the differing tag bits up to two, in a tree
    always_comb begin
        any = {6'd0, tag_difference};
        many = '0;
        for (int width = 16; width >= 1; width = width / 2) begin
            for (int node = 0; node < width; node++) begin
                many[node] = many[2 * node] | many[2 * node + 1] | (any[2 * node] & any[2 * node + 1]);
                any[node] = any[2 * node] | any[2 * node + 1];
            end
        end
    end

    // The corrected tag equals the compare tag, and is not uncorrectable, exactly when the stored
    // tag differs in no bit and the check word in at most one, or the stored tag differs in one
    // bit and the check word equals the compare tag's own. Every odd-weight syndrome of the
    // code is a column, so no other case can correct to a match.
    assign hit = (~any[0] & ((check_difference & (check_difference - 6'd1)) == 6'd0))
               | (any[0] & ~many[0] & ~|check_difference);

endmodule
