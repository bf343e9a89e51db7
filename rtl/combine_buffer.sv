// Write-combining buffer

module combine_buffer #(
    parameter int COMBINE_DEPTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    input  logic             insert_pending,
    input  logic             insert_valid,
    input  logic [7:0]       insert_index,
    input  logic [1:0]       insert_dw,
    input  logic [63:0]      insert_data,

    input  logic [3:0]       weak_valid,
    input  logic [7:0]       weak_index,
    input  logic [3:0][63:0] weak_data,
    input  logic [3:0]       weak_poison,

    input  logic             hold_enable,
    input  logic [7:0]       hold_index,
    input  logic [7:0]       probe_index,
    output logic [3:0]       lookup_hit,
    output logic [3:0]       hold_hit,
    output logic [3:0][63:0] hold_data,

    input  logic             release_valid,
    input  logic [5:0]       release_set,
    input  logic [3:0]       release_ways,

    output logic [3:0][2:0]  free_count,

    input  logic             drain_enable,
    output logic [3:0]       drain_valid,
    output logic [3:0][7:0]  drain_index,
    output logic [3:0][63:0] drain_data,
    output logic [3:0]       drain_poison
);

    localparam int SLOTS = COMBINE_DEPTH / 4;
    localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

    logic [1:0] insert_bank;

    function automatic logic [1:0] fold(input logic [5:0] set);
        return set[1:0] ^ set[3:2] ^ set[5:4];
    endfunction

    function automatic int pair(input int first, input int second);
        return first * SLOTS - first * (first + 1) / 2 + second - first - 1;
    endfunction

    assign insert_bank = insert_dw ^ fold(insert_index[7:2]);

    // One group of slots per bank
    for (genvar group = 0; group < 4; group++) begin : g_group
        logic [SLOTS-1:0]       slot_valid;
        logic [SLOTS-1:0]       slot_held;
        logic [SLOTS-1:0]       slot_weak;
        logic [SLOTS-1:0]       slot_poison;
        logic [SLOTS-1:0][7:0]  slot_index;
        logic [SLOTS-1:0][63:0] slot_data;
        logic [PAIRS-1:0]       older;

        logic                   insert_here;
        logic [SLOTS-1:0]       insert_match;
        logic                   merge;
        logic [SLOTS-1:0]       lowest_free;
        logic [SLOTS-1:0]       highest_free;
        logic [SLOTS-1:0]       insert_target;
        logic                   weak_accept;
        logic [SLOTS-1:0]       weak_target;
        logic [SLOTS-1:0]       fresh;
        logic [SLOTS-1:0]       write_slot;
        logic [SLOTS-1:0]       released;
        logic [SLOTS-1:0]       lookup_match;
        logic [SLOTS-1:0]       hold_match;
        logic [SLOTS-1:0]       drainable;
        logic [SLOTS-1:0]       oldest;
        logic [SLOTS-1:0]       drain_select;
        logic [2:0]             used;

        // Count free slots
        always_comb begin
            used = 3'd0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                used = used + {2'd0, slot_valid[slot]};
            end
        end

        assign free_count[group] = 3'(SLOTS) - used;

        // Find the slot of a normal beat, merging into a slot of its entry
        assign insert_here = insert_valid & (insert_bank == group[1:0]);

        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
            assign insert_match[slot] = slot_valid[slot] & (slot_index[slot] == insert_index);
        end

        assign merge = |insert_match;

        always_comb begin
            lowest_free = '0;
            highest_free = '0;
            for (int slot = SLOTS - 1; slot >= 0; slot--) begin
                if (!slot_valid[slot]) begin
                    lowest_free = '0;
                    lowest_free[slot] = 1'b1;
                end
            end
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (!slot_valid[slot]) begin
                    highest_free = '0;
                    highest_free[slot] = 1'b1;
                end
            end
        end

        assign insert_target = insert_here ? (merge ? insert_match : lowest_free) : '0;

        // Take a weak entry only while a slot stays free for the next normal beat.
        // Count the stage beat even when it is dropped, which keeps the late store check off this path.
        assign weak_accept = weak_valid[group] & ~release_valid
                           & (free_count[group] >= 3'd2 + {2'd0, insert_pending & (insert_bank == group[1:0])});
        assign weak_target = weak_accept ? highest_free : '0;

        assign fresh = (merge ? '0 : insert_target) | weak_target;
        assign write_slot = insert_target | weak_target;

        // Compare with a snoop entry and with the scrub entry, each on its own comparator
        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_lookup
            assign lookup_match[slot] = slot_valid[slot] & (slot_index[slot] == probe_index);
            assign hold_match[slot] = hold_enable & slot_valid[slot] & ~slot_weak[slot] & (slot_index[slot] == hold_index);
            assign released[slot] = release_valid & slot_valid[slot] & (slot_index[slot][7:2] == release_set)
                                  & release_ways[slot_index[slot][1:0]];
        end

        assign lookup_hit[group] = |lookup_match;
        assign hold_hit[group] = |hold_match;

        always_comb begin
            hold_data[group] = 64'd0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (hold_match[slot]) begin
                    hold_data[group] = slot_data[slot];
                end
            end
        end

        // Drain the oldest slot that no snoop holds
        assign drainable = slot_valid & ~slot_held;

        always_comb begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                oldest[slot] = drainable[slot];
                for (int other = 0; other < SLOTS; other++) begin
                    if (other < slot) begin
                        oldest[slot] = oldest[slot] & (~drainable[other] | ~older[pair(other, slot)]);
                    end else if (other > slot) begin
                        oldest[slot] = oldest[slot] & (~drainable[other] | older[pair(slot, other)]);
                    end
                end
            end
        end

        // Steer the write data from the oldest slot alone, so that the enable only reaches the macro select
        assign drain_select = drain_enable ? oldest : '0;
        assign drain_valid[group] = drain_enable & |oldest;

        always_comb begin
            drain_index[group] = 8'd0;
            drain_data[group] = 64'd0;
            drain_poison[group] = 1'b0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (oldest[slot]) begin
                    drain_index[group] = slot_index[slot];
                    drain_data[group] = slot_data[slot];
                    drain_poison[group] = slot_poison[slot];
                end
            end
        end

        // Update slot state
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_valid <= '0;
                slot_held <= '0;
            end else begin
                for (int slot = 0; slot < SLOTS; slot++) begin
                    if (write_slot[slot]) begin
                        slot_valid[slot] <= 1'b1;
                        slot_held[slot] <= 1'b0;
                    end else if (drain_select[slot] | released[slot]) begin
                        slot_valid[slot] <= 1'b0;
                        slot_held[slot] <= 1'b0;
                    end else if (hold_match[slot]) begin
                        slot_held[slot] <= 1'b1;
                    end
                end
            end
        end

        // Order slots by insertion, a weak entry before a normal beat of the same cycle
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                older <= '0;
            end else begin
                for (int first = 0; first < SLOTS; first++) begin
                    for (int second = first + 1; second < SLOTS; second++) begin
                        if (fresh[first] & fresh[second]) begin
                            older[pair(first, second)] <= weak_target[first];
                        end else if (fresh[first]) begin
                            older[pair(first, second)] <= 1'b0;
                        end else if (fresh[second]) begin
                            older[pair(first, second)] <= 1'b1;
                        end
                    end
                end
            end
        end

        // Slot contents on gated clocks
        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
            logic        slot_clk;
            logic [7:0]  index_q;
            logic [63:0] data_q;
            logic        weak_q;
            logic        poison_q;

            clock_gate u_gate (
                .clk(clk),
                .enable(write_slot[slot]),
                .test_enable(test_enable),
                .gated_clk(slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                index_q <= weak_target[slot] ? weak_index : insert_index;
                data_q <= weak_target[slot] ? weak_data[group] : insert_data;
                weak_q <= weak_target[slot];
                poison_q <= weak_target[slot] & weak_poison[group];
            end

            assign slot_index[slot] = index_q;
            assign slot_data[slot] = data_q;
            assign slot_weak[slot] = weak_q;
            assign slot_poison[slot] = poison_q;
        end
    end

endmodule
