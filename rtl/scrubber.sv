// Scrubber

module scrubber (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [15:0]      scrub_interval,
    input  logic             slot_free,
    input  logic [3:0][2:0]  free_count,

    output logic [7:0]       scrub_index,
    output logic             scrub_read,
    output logic             scrub_start,
    input  logic             entry_candidate,
    input  logic             entry_filling,
    input  logic [3:0]       set_open_next,
    input  logic [3:0]       set_lost_next,
    input  logic [3:0]       set_pending,
    input  logic             tag_busy,
    input  logic [3:0]       lookup_hit,

    input  logic             insert_valid,
    input  logic [7:0]       insert_index,
    input  logic [1:0]       insert_dw,
    input  logic             alloc_valid,
    input  logic [7:0]       alloc_index,

    input  logic [3:0][63:0] bank_data,
    input  logic [3:0]       bank_single,
    input  logic [3:0]       bank_double,
    input  logic [3:0]       bank_mark,
    input  logic [3:0]       bank_mark_mixed,
    input  logic [3:0]       way_single,
    input  logic [3:0]       way_double,

    output logic [3:0]       weak_valid,
    output logic [3:0][63:0] weak_data,
    output logic [3:0]       weak_poison,
    output logic [3:0]       fix_ways,
    output logic [3:0]       lost_ways,

    output logic [3:0]       scrub_corrected,
    output logic [3:0]       scrub_uncorrectable,
    output logic [2:0]       tag_uncorrectable
);

    logic [15:0] timer;
    logic        due;
    logic        captured;
    logic        decoding;
    logic        group_full;
    logic        eligible;
    logic        idle;
    logic        start;
    logic [3:0]  held_at_read;
    logic [3:0]  pending_at_read;
    logic [3:0]  inserted;
    logic [3:0]  insert_now;
    logic [3:0]  allocated;
    logic [3:0]  alloc_now;
    logic        entry_open;
    logic [3:0]  open_q;
    logic [3:0]  lost_q;
    logic [3:0]  tag_open;
    logic [1:0]  way;
    logic [3:0]  skip;
    logic [3:0]  corrected;
    logic [3:0]  marked;
    logic [3:0]  corrected_q;
    logic [3:0]  marked_q;
    logic [3:0]  fixed_q;
    logic [3:0]  lost_found;

    function automatic logic [1:0] fold(input logic [5:0] set);
        return set[1:0] ^ set[3:2] ^ set[5:4];
    endfunction

    // Count the interval
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer <= 16'd0;
            due <= 1'b0;
        end else if (scrub_interval == 16'd0) begin
            timer <= 16'd0;
            due <= 1'b0;
        end else if (start) begin
            due <= 1'b0;
        end else if (!due) begin
            if (timer + 16'd1 >= scrub_interval) begin
                timer <= 16'd0;
                due <= 1'b1;
            end else begin
                timer <= timer + 16'd1;
            end
        end
    end

    // Walk the entries and read the next valid one in a free slot
    always_comb begin
        group_full = 1'b0;
        for (int group = 0; group < 4; group++) begin
            if (free_count[group] == 3'd0) begin
                group_full = 1'b1;
            end
        end
    end

    // Decide a cycle ahead, so that the read and the drain stop leave flops
    assign idle = ~scrub_read & ~captured & ~decoding;
    assign way = scrub_index[1:0];
    assign eligible = entry_candidate & ~set_pending[way] & ~entry_filling;
    // Wait for the tag rewrites of the last read, so that a new read never overwrites one that was counted
    assign start = due & idle & eligible & slot_free & ~group_full & ~tag_busy;
    assign scrub_start = start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_index <= 8'd0;
            scrub_read <= 1'b0;
            captured <= 1'b0;
            decoding <= 1'b0;
        end else begin
            scrub_read <= start;
            captured <= scrub_read;
            decoding <= captured;
            if (decoding | (due & idle & ~eligible)) begin
                scrub_index <= scrub_index + 8'd1;
            end
        end
    end

    // Note updates and allocations that follow the read
    for (genvar group = 0; group < 4; group++) begin : g_insert
        assign insert_now[group] = insert_valid & (insert_index == scrub_index)
                                 & ((insert_dw ^ fold(insert_index[7:2])) == group[1:0]);
    end

    for (genvar set_way = 0; set_way < 4; set_way++) begin : g_alloc
        assign alloc_now[set_way] = alloc_valid & (alloc_index == {scrub_index[7:2], set_way[1:0]});
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_at_read <= 4'd0;
            pending_at_read <= 4'd0;
            inserted <= 4'd0;
            allocated <= 4'd0;
        end else if (scrub_read) begin
            held_at_read <= lookup_hit;
            pending_at_read <= set_pending;
            inserted <= insert_now;
            allocated <= alloc_now;
        end else begin
            inserted <= inserted | insert_now;
            allocated <= allocated | alloc_now;
        end
    end

    // Register the set's state for the decode cycle, as it will stand then
    always_ff @(posedge clk) begin
        open_q <= set_open_next;
        lost_q <= set_lost_next;
    end

    // Write back corrected doublewords as weak entries
    // Pass over the doublewords of an entry that a snoop marked lost after the choice
    assign entry_open = decoding & open_q[way] & ~lost_q[way];
    assign skip = held_at_read | inserted | insert_now;

    // Leave a doubleword whose poison mark reads set alone, uncounted
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign weak_valid[bank] = entry_open & ~skip[bank] & ~bank_mark[bank]
                                & (bank_single[bank] | bank_double[bank] | bank_mark_mixed[bank]);
        assign weak_data[bank] = bank_data[bank];
        assign weak_poison[bank] = bank_double[bank];
        // Count at the read, also when a later update drops the write-back
        assign corrected[bank] = entry_open & ~held_at_read[bank] & ~bank_double[bank] & ~bank_mark[bank]
                               & (bank_single[bank] | bank_mark_mixed[bank]);
        assign marked[bank] = entry_open & ~held_at_read[bank] & bank_double[bank] & ~bank_mark[bank];
    end

    // Rewrite or give up every tag way of the set.
    // A way whose tag write was pending at the read has a stale tag in the macro, even when the write
    // lands before this cycle. An allocation in this cycle cannot meet a valid way, so only earlier ones count.
    assign tag_open = {4{decoding}} & open_q & ~lost_q & ~pending_at_read & ~allocated;
    assign fix_ways = tag_open & way_single;
    assign lost_ways = tag_open & way_double;

    // Count events a cycle later, away from the decoders
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_q <= 4'd0;
            marked_q <= 4'd0;
            fixed_q <= 4'd0;
            lost_found <= 4'd0;
        end else begin
            corrected_q <= corrected;
            marked_q <= marked;
            fixed_q <= fix_ways;
            lost_found <= lost_ways;
        end
    end

    assign scrub_corrected = {3'd0, corrected_q[0]} + {3'd0, corrected_q[1]} + {3'd0, corrected_q[2]}
                           + {3'd0, corrected_q[3]} + {3'd0, fixed_q[0]} + {3'd0, fixed_q[1]}
                           + {3'd0, fixed_q[2]} + {3'd0, fixed_q[3]};
    assign tag_uncorrectable = {2'd0, lost_found[0]} + {2'd0, lost_found[1]} + {2'd0, lost_found[2]}
                             + {2'd0, lost_found[3]};
    assign scrub_uncorrectable = {3'd0, marked_q[0]} + {3'd0, marked_q[1]} + {3'd0, marked_q[2]} + {3'd0, marked_q[3]};

endmodule
