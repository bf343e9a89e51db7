// Tag store

module tag_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    input  logic             lookup_read,
    input  logic [5:0]       lookup_set,
    input  logic             scrub_read,
    input  logic [5:0]       scrub_set,

    input  logic [5:0]       compare_set,
    input  logic [25:0]      compare_tag,
    output logic [3:0]       pending_override,
    output logic [3:0]       pending_match,

    input  logic             alloc_valid,
    input  logic [7:0]       alloc_index,
    input  logic [25:0]      alloc_tag,
    output logic             pending_room,

    output logic [3:0]       scrub_pending,
    input  logic [3:0]       fix_ways,
    output logic             fix_busy,

    input  logic             inject_armed,
    input  logic [31:0]      inject_mask,
    output logic             inject_taken,

    output logic [3:0][25:0] way_tag,
    output logic [3:0]       way_single,
    output logic [3:0]       way_double,
    output logic [3:0]       way_hit
);

    // Pending tags, from the free-way choice until the SRAM holds the tag
    logic [1:0]        pending_valid;
    logic [1:0][7:0]   pending_index;
    logic [1:0][25:0]  pending_tag;

    logic [3:0]        fix_pending;
    logic [5:0]        fix_set;
    logic [3:0][25:0]  fix_word;
    logic [1:0]        fix_way;
    logic [3:0]        fix_written;

    logic              port_free;
    logic              write_pending;
    logic              write_fix;
    logic              write_any;
    logic              pending_select;
    logic [7:0]        write_index;
    logic [25:0]       write_tag;
    logic [5:0]        write_check;
    logic [31:0]       write_way;
    logic [63:0]       write_data;
    logic [63:0]       write_mask;
    logic              inject_busy;

    logic [5:0]        read_set;
    logic              read_any;
    logic              read_done;
    logic              capture_clk;
    logic [1:0][63:0]  read_data;
    logic [1:0][63:0]  captured;

    // Compare a snoop against pending tags
    for (genvar way = 0; way < 4; way++) begin : g_pending
        logic [1:0] index_hit;
        for (genvar entry = 0; entry < 2; entry++) begin : g_entry
            assign index_hit[entry] = pending_valid[entry] & (pending_index[entry] == {compare_set, way[1:0]});
        end
        assign pending_override[way] = |index_hit;
        assign pending_match[way] = (index_hit[0] & (pending_tag[0] == compare_tag))
                                  | (index_hit[1] & (pending_tag[1] == compare_tag));
    end

    assign pending_room = ~&pending_valid;
    for (genvar way = 0; way < 4; way++) begin : g_scrub_pending
        assign scrub_pending[way] = (pending_valid[0] & (pending_index[0] == {scrub_set, way[1:0]}))
                                  | (pending_valid[1] & (pending_index[1] == {scrub_set, way[1:0]}));
    end

    // Schedule writes behind snoop and scrub reads
    assign read_any = lookup_read | scrub_read;
    assign port_free = ~read_any;
    assign write_pending = port_free & |pending_valid;
    assign write_fix = port_free & ~|pending_valid & |fix_pending;
    assign write_any = write_pending | write_fix;
    assign pending_select = ~pending_valid[0];
    assign write_index = write_pending ? pending_index[pending_select] : {fix_set, fix_way};
    assign write_tag = write_pending ? pending_tag[pending_select] : fix_word[fix_way];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 2'b00;
        end else begin
            if (write_pending) begin
                pending_valid[pending_select] <= 1'b0;
            end
            if (alloc_valid) begin
                pending_valid[pending_valid[0]] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (alloc_valid) begin
            pending_index[pending_valid[0]] <= alloc_index;
            pending_tag[pending_valid[0]] <= alloc_tag;
        end
    end

    // Hold the scrub corrections of one set and write the lowest way in each free write cycle.
    // A correction is dropped when its way is allocated again.
    assign fix_way = fix_pending[0] ? 2'd0 : (fix_pending[1] ? 2'd1 : (fix_pending[2] ? 2'd2 : 2'd3));
    assign fix_written = write_fix ? 4'b0001 << fix_way : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fix_pending <= 4'd0;
        end else if (|fix_ways) begin
            fix_pending <= fix_ways;
        end else begin
            for (int way = 0; way < 4; way++) begin
                if (fix_written[way] | (alloc_valid & (alloc_index == {fix_set, way[1:0]}))) begin
                    fix_pending[way] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (|fix_ways) begin
            fix_set <= scrub_set;
        end
        for (int way = 0; way < 4; way++) begin
            if (fix_ways[way]) begin
                fix_word[way] <= way_tag[way];
            end
        end
    end

    // Tell the scrubber whether corrections remain after this cycle
    assign fix_busy = |(fix_pending & ~fix_written);

    // Encode and inject
    /* verilator lint_off PINCONNECTEMPTY */
    secded_32_26 u_encode (
        .encode_data(write_tag),
        .encode_check(write_check),
        .decode_data(26'd0),
        .decode_check(6'd0),
        .decode_corrected(),
        .decode_single(),
        .decode_double()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign inject_taken = inject_armed & ~inject_busy & write_any;
    assign write_way = {write_check, write_tag} ^ (inject_taken ? inject_mask : 32'd0);
    assign write_data = {write_way, write_way};
    assign write_mask = write_index[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_busy <= 1'b0;
        end else if (inject_taken) begin
            inject_busy <= 1'b1;
        end else if (~inject_armed) begin
            inject_busy <= 1'b0;
        end
    end

    // Tag macros, ways 0 and 1 in macro 0, ways 2 and 3 in macro 1
    assign read_set = lookup_read ? lookup_set : scrub_set;

    for (genvar bank = 0; bank < 2; bank++) begin : g_macro
        logic write_here;
        assign write_here = write_any & (write_index[1] == bank[0]);
        sram_64x64 u_sram (
            .clk(clk),
            .select(read_any | write_here),
            .write(~read_any),
            .address(read_any ? read_set : write_index[7:2]),
            .write_data(write_data),
            .write_mask(write_mask),
            .read_data(read_data[bank])
        );
    end

    // Capture at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_any;
        end
    end

    clock_gate u_capture_gate (
        .clk(clk),
        .enable(read_done),
        .test_enable(test_enable),
        .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        captured <= read_data;
    end

    // Encode the compare tag for the match below
    logic [5:0] compare_check;

    /* verilator lint_off PINCONNECTEMPTY */
    secded_32_26 u_compare_encode (
        .encode_data(compare_tag),
        .encode_check(compare_check),
        .decode_data(26'd0),
        .decode_check(6'd0),
        .decode_corrected(),
        .decode_single(),
        .decode_double()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Correct every way
    for (genvar way = 0; way < 4; way++) begin : g_decode
        logic [31:0] stored;
        assign stored = captured[way / 2][32 * (way % 2) +: 32];
        /* verilator lint_off PINCONNECTEMPTY */
        secded_32_26 u_decode (
            .encode_data(26'd0),
            .encode_check(),
            .decode_data(stored[25:0]),
            .decode_check(stored[31:26]),
            .decode_corrected(way_tag[way]),
            .decode_single(way_single[way]),
            .decode_double(way_double[way])
        );
        /* verilator lint_on PINCONNECTEMPTY */

        // Match the compare tag ahead of the correction, which keeps the decoder off the snoop's decision
        tag_match u_match (
            .stored(stored),
            .compare_tag(compare_tag),
            .compare_check(compare_check),
            .hit(way_hit[way])
        );
    end

endmodule
