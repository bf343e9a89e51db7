// Snoop pipeline

module snoop_pipeline (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,

    input  logic                  snp_req_valid,
    output logic                  snp_req_ready,
    input  logic [31:0]           snp_req_addr,
    output logic                  snp_rsp_valid,
    input  logic                  snp_rsp_ready,
    output logic                  snp_rsp_hit,
    output logic [255:0]          snp_rsp_data,
    output logic [3:0]            snp_rsp_poison,

    output logic                  lookup_read,
    output logic [31:0]           lookup_addr,
    output logic                  lookup_sample,
    input  logic [3:0]            set_valid,
    input  logic [3:0]            set_releasing,
    input  logic [3:0]            set_lost_next,
    input  logic [3:0][1:0]       set_owner,
    input  logic [3:0]            pending_override,
    input  logic [3:0]            pending_match,
    input  logic [3:0]            waiting_match,
    input  logic [3:0]            first_arrived,
    output logic [3:0]            block_first,

    input  logic [3:0]            way_hit,
    input  logic [3:0]            way_single,
    input  logic [3:0]            way_double,
    output logic [5:0]            mark_set,
    output logic [3:0]            mark_releasing,
    output logic [3:0]            mark_lost,
    output logic [3:0]            cancel,

    output logic                  data_read,
    output logic                  data_read_next,
    output logic [7:0]            data_index,
    output logic                  hold_enable,
    output logic [7:0]            hold_index,
    output logic [1:0]            hold_owner,
    input  logic [3:0][3:0]       port_hold_hit,
    input  logic [3:0][255:0]     port_hold_data,
    input  logic [3:0][3:0]       port_hold_missing,
    input  logic                  stage_hold_hit,
    input  logic [1:0]            stage_hold_dw,
    input  logic [63:0]           stage_hold_data,
    input  logic [3:0]            buffer_hold_hit,
    input  logic [3:0][63:0]      buffer_hold_data,

    input  logic [3:0][63:0]      bank_data,
    input  logic [3:0]            bank_single,
    input  logic [3:0]            bank_double,
    input  logic [3:0]            bank_mark,

    output logic                  release_valid,
    output logic [5:0]            release_set,
    output logic [3:0]            release_ways,

    output logic                  slot_free,
    output logic [2:0]            tag_corrected,
    output logic [2:0]            tag_uncorrectable,
    output logic [2:0]            data_corrected,
    output logic [2:0]            data_uncorrectable,
    output logic                  protocol_error
);

    localparam logic [1:0] CLASS_MISS = 2'd0;
    localparam logic [1:0] CLASS_HIT = 2'd1;
    localparam logic [1:0] CLASS_POISON = 2'd2;

    logic         accept;
    logic [1:0]   gap;
    logic [1:0]   gap_next;
    logic [1:0]   in_flight;
    logic [1:0]   in_flight_next;
    logic         line_load;
    logic         response_load;
    logic [31:0]  address;
    logic [6:1]   stage;

    logic [3:0]       sampled_valid;
    logic [3:0]       sampled_releasing;
    logic [3:0]       sampled_lost;
    logic [3:0][1:0]  sampled_owner;
    logic [3:0]       sampled_override;
    logic [3:0]       sampled_pending;
    logic [3:0]       sampled_waiting;
    logic [3:0]       early_waiting;

    logic [3:0]   open_way;
    logic [3:0]   match;
    logic [3:0]   newly_lost;
    logic [3:0]   corrected_way;
    logic         any_match;
    logic         multiple_match;
    logic         any_lost;
    logic         any_waiting;
    logic [1:0]   match_way;
    logic [1:0]   lookup_class;

    logic [1:0]   entry_class;
    logic [5:0]   entry_set;
    logic [1:0]   entry_fold;
    logic [7:0]   hold_entry;
    logic [1:0]   entry_way;
    logic [1:0]   entry_owner;
    logic [3:0]   entry_ways;

    logic         held_clk;
    logic [3:0]   held_valid;
    logic [3:0][63:0] held_data;
    logic [3:0]       held_missing;
    logic [3:0]       merge_valid;
    logic [3:0][63:0] merge_data;

    logic [3:0]   decoded_poison;
    logic [255:0] decoded_data;
    logic [3:0]   decoded_corrected;
    logic [3:0]   decoded_uncorrectable;

    logic         line_clk;
    logic         line_valid;
    logic         line_hit;
    logic [3:0]   line_poison;
    logic [255:0] line_data;
    logic [5:0]   line_set;
    logic [3:0]   line_ways;

    logic         response_clk;
    logic [3:0]   tag_corrected_ways;
    logic [3:0]   tag_lost_ways;
    logic [3:0]   data_corrected_words;
    logic [3:0]   data_uncorrectable_words;
    logic         data_counted;
    logic         contract_broken;

    function automatic logic [1:0] fold(input logic [5:0] set);
        return set[1:0] ^ set[3:2] ^ set[5:4];
    endfunction

    function automatic logic [2:0] count4(input logic [3:0] bits);
        return {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    endfunction

    // Accept one snoop in four cycles, and only while at most two wait for their response transfer.
    // The response register, the line register and cycle 6 then hold a snoop each while the bus
    // stalls, and no snoop is left in cycles 1 to 5 behind a full cycle 6.
    assign accept = snp_req_valid & snp_req_ready;
    assign gap_next = snp_req_ready ? 2'd3 : (gap == 2'd0 ? 2'd0 : gap - 2'd1);
    assign in_flight_next = in_flight + {1'b0, accept} - {1'b0, snp_rsp_valid & snp_rsp_ready};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap <= 2'd0;
            in_flight <= 2'd0;
            snp_req_ready <= 1'b0;
        end else begin
            gap <= gap_next;
            in_flight <= in_flight_next;
            snp_req_ready <= (gap_next == 2'd0) & (in_flight_next != 2'd3);
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            address <= snp_req_addr;
        end
    end

    // Advance stages, holding the line register while the response register is full and
    // stage 6 while the line register is held
    assign response_load = line_valid & (~snp_rsp_valid | snp_rsp_ready);
    assign line_load = stage[6] & (~line_valid | response_load);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
            line_valid <= 1'b0;
        end else begin
            stage[1] <= accept;
            stage[2] <= stage[1];
            stage[3] <= stage[2];
            stage[4] <= stage[3];
            stage[5] <= stage[4];
            stage[6] <= stage[5] | (stage[6] & ~line_load);
            line_valid <= line_load | (line_valid & ~response_load);
        end
    end

    // Offer the next cycle to the scrubber when no snoop will be in stage 1, 4, 5 or 6, none
    // waits in the line register and no release is under way, so the entry that the scrubber
    // picks now stays valid through its read and no release meets its write-back
    assign slot_free = ~snp_req_ready & ~stage[3] & ~stage[4] & ~stage[5] & ~stage[6] & ~line_valid
                     & ~release_valid;

    // Read the tags in cycle 1
    assign lookup_read = stage[1];
    assign lookup_addr = address;
    assign lookup_sample = stage[2];

    // Sample entry state and pending tags in cycle 2, as of the tag read.
    // The lost marks include those that a scrub read sets at this edge.
    always_ff @(posedge clk) begin
        if (stage[2]) begin
            sampled_valid <= set_valid;
            sampled_releasing <= set_releasing;
            sampled_lost <= set_lost_next;
            sampled_owner <= set_owner;
            sampled_override <= pending_override;
            sampled_pending <= pending_match;
            sampled_waiting <= waiting_match;
        end
    end

    // Keep a waiting beat 0 of the snooped line from taking a way until the decision.
    // Cycle 2 holds from flops, by the compare of cycle 1 and for every beat 0 accepted in cycle 1,
    // so that the address compare stays off the grant and the free-way choice.
    always_ff @(posedge clk) begin
        if (stage[1]) begin
            early_waiting <= waiting_match;
        end
    end

    assign block_first = (stage[2] ? (early_waiting | first_arrived) : 4'd0) | (stage[3] ? sampled_waiting : 4'd0);

    // Correct and compare tags in cycle 3
    assign open_way = sampled_valid & ~sampled_releasing & ~sampled_lost;

    for (genvar way = 0; way < 4; way++) begin : g_compare
        assign match[way] = open_way[way] & (sampled_override[way] ? sampled_pending[way]
                          : way_hit[way]);
        assign newly_lost[way] = open_way[way] & ~sampled_override[way] & way_double[way];
        assign corrected_way[way] = open_way[way] & ~sampled_override[way] & way_single[way];
    end

    assign any_match = |match;
    assign multiple_match = (match[0] & |match[3:1]) | (match[1] & |match[3:2]) | (match[2] & match[3]);
    assign any_lost = |(sampled_valid & sampled_lost) | |newly_lost;
    assign any_waiting = |sampled_waiting;
    assign match_way = match[0] ? 2'd0 : (match[1] ? 2'd1 : (match[2] ? 2'd2 : 2'd3));

    always_comb begin
        if (multiple_match) begin
            lookup_class = CLASS_POISON;
        end else if (any_match) begin
            lookup_class = CLASS_HIT;
        end else if (any_waiting | any_lost) begin
            lookup_class = CLASS_POISON;
        end else begin
            lookup_class = CLASS_MISS;
        end
    end

    assign mark_set = address[5:0];
    assign mark_releasing = stage[3] ? match : 4'd0;
    assign mark_lost = stage[3] ? newly_lost : 4'd0;
    assign cancel = (stage[3] & ~any_match) ? sampled_waiting : 4'd0;
    assign contract_broken = stage[3] & (multiple_match | (~any_match & any_waiting));

    always_ff @(posedge clk) begin
        if (stage[3]) begin
            entry_class <= lookup_class;
            entry_set <= address[5:0];
            entry_way <= match_way;
            entry_fold <= fold(address[5:0]);
            entry_owner <= sampled_owner[match_way];
            entry_ways <= match;
        end
        if (stage[3] & (lookup_class == CLASS_HIT)) begin
            hold_entry <= {address[5:0], match_way};
        end
    end

    // Tell the data macros a cycle ahead that they will be read
    assign data_read_next = stage[3] & (lookup_class == CLASS_HIT);

    // Read the data in cycle 4 and collect the updates not yet drained, newest first.
    // The compares take their own copy of the entry index, apart from the one that drives the macros.
    assign data_read = stage[4] & (entry_class == CLASS_HIT);
    assign data_index = {entry_set, entry_way};
    assign hold_enable = data_read;
    assign hold_index = hold_entry;
    assign hold_owner = entry_owner;

    for (genvar dw = 0; dw < 4; dw++) begin : g_merge
        logic [1:0]  group;
        logic        port_hit;
        logic [63:0] port_data;
        logic        stage_hit;

        assign group = dw[1:0] ^ entry_fold;
        assign port_hit = port_hold_hit[0][dw] | port_hold_hit[1][dw] | port_hold_hit[2][dw] | port_hold_hit[3][dw];
        assign port_data = port_hold_data[0][64*dw +: 64] | port_hold_data[1][64*dw +: 64]
                         | port_hold_data[2][64*dw +: 64] | port_hold_data[3][64*dw +: 64];
        assign stage_hit = stage_hold_hit & (stage_hold_dw == dw[1:0]);
        assign merge_valid[dw] = port_hit | stage_hit | buffer_hold_hit[group];
        assign merge_data[dw] = port_hit ? port_data : (stage_hit ? stage_hold_data : buffer_hold_data[group]);
    end

    clock_gate u_held_gate (
        .clk(clk),
        .enable(data_read),
        .test_enable(test_enable),
        .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_valid <= merge_valid;
        held_data <= merge_data;
        held_missing <= port_hold_missing[0] | port_hold_missing[1] | port_hold_missing[2] | port_hold_missing[3];
    end

    // Undo the bank order, correct, merge and poison in cycle 6
    for (genvar dw = 0; dw < 4; dw++) begin : g_line
        logic [1:0] bank;
        logic       stored_bad;

        assign bank = dw[1:0] ^ entry_fold;
        assign stored_bad = bank_double[bank] | bank_mark[bank];
        assign decoded_data[64*dw +: 64] = (entry_class != CLASS_HIT) ? 64'd0
                                         : (held_valid[dw] ? held_data[dw] : bank_data[bank]);
        assign decoded_poison[dw] = (entry_class == CLASS_POISON)
                                  | ((entry_class == CLASS_HIT) & held_missing[dw])
                                  | ((entry_class == CLASS_HIT) & ~held_valid[dw] & stored_bad);

        // Count nothing for a doubleword whose allocation beat never came, since its stored copy is stale
        assign decoded_corrected[dw] = (entry_class == CLASS_HIT) & ~held_valid[dw] & ~held_missing[dw]
                                     & bank_single[bank] & ~bank_mark[bank];
        assign decoded_uncorrectable[dw] = (entry_class == CLASS_HIT) & ~held_valid[dw] & ~held_missing[dw]
                                         & stored_bad;
    end

    // Register the line at the end of cycle 6
    clock_gate u_line_gate (
        .clk(clk),
        .enable(line_load),
        .test_enable(test_enable),
        .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
        line_hit <= entry_class != CLASS_MISS;
        line_poison <= decoded_poison;
        line_data <= decoded_data;
    end

    // Keep the release's set and ways on the free clock, so that the release stays off the gated clock
    always_ff @(posedge clk) begin
        if (line_load) begin
            line_set <= entry_set;
            line_ways <= entry_ways;
        end
    end

    // Count errors a cycle later, away from the decoders
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_corrected_ways <= 4'd0;
            tag_lost_ways <= 4'd0;
            data_counted <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            tag_corrected_ways <= stage[3] ? corrected_way : 4'd0;
            tag_lost_ways <= mark_lost;
            data_counted <= line_load;
            protocol_error <= contract_broken;
        end
    end

    always_ff @(posedge clk) begin
        data_corrected_words <= decoded_corrected;
        data_uncorrectable_words <= decoded_uncorrectable;
    end

    assign tag_corrected = count4(tag_corrected_ways);
    assign tag_uncorrectable = count4(tag_lost_ways);
    assign data_corrected = data_counted ? count4(data_corrected_words) : 3'd0;
    assign data_uncorrectable = data_counted ? count4(data_uncorrectable_words) : 3'd0;

    // Respond in cycle 8
    clock_gate u_response_gate (
        .clk(clk),
        .enable(response_load),
        .test_enable(test_enable),
        .gated_clk(response_clk)
    );

    always_ff @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            snp_rsp_hit <= 1'b0;
            snp_rsp_poison <= 4'd0;
        end else begin
            snp_rsp_hit <= line_hit;
            snp_rsp_poison <= line_poison;
        end
    end

    always_ff @(posedge response_clk) begin
        snp_rsp_data <= line_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snp_rsp_valid <= 1'b0;
        end else begin
            snp_rsp_valid <= response_load | (snp_rsp_valid & ~snp_rsp_ready);
        end
    end

    // Release the entry a cycle after the response is registered, from flops, so that the bus's
    // ready reaches the response register alone and not the entry and buffer state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= response_load & |line_ways;
        end
    end

    always_ff @(posedge clk) begin
        release_set <= line_set;
        release_ways <= line_ways;
    end

endmodule
