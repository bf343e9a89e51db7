// Update port

module update_port (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         req_valid,
    output logic         req_ready,
    input  logic         req_alloc,
    input  logic [1:0]   req_dw,
    input  logic [31:0]  req_addr,
    input  logic [7:0]   req_index,
    input  logic [63:0]  req_data,
    output logic         rsp_valid,
    output logic [1:0]   rsp_code,
    output logic [7:0]   rsp_index,

    output logic         head_valid,
    output logic         head_alloc,
    output logic         head_first,
    output logic [5:0]   head_set,
    output logic [7:0]   head_high,
    output logic [7:0]   head_low,
    output logic [1:0]   head_bank,
    output logic [1:0]   head_dw,
    output logic [31:0]  head_addr,
    output logic [7:0]   head_index,
    output logic [63:0]  head_data,
    output logic         head_consumed,
    input  logic         grant,
    input  logic [7:0]   grant_index,

    output logic         alloc_open,
    output logic [7:0]   alloc_index,

    input  logic [31:0]  lookup_addr,
    output logic         waiting_match,
    output logic         first_arrived,
    input  logic         block_first,
    input  logic         cancel,
    input  logic         first_lost,

    input  logic         hold_enable,
    input  logic [7:0]   hold_index,
    output logic [3:0]   hold_hit,
    output logic [255:0] hold_data,
    output logic [3:0]   hold_missing,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         clean_valid,
    input  logic [7:0]   clean_index,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         clean_busy
);

    localparam logic [1:0] RSP_ALLOCATED = 2'd0;
    localparam logic [1:0] RSP_CANCELLED = 2'd1;

    // Skid buffer, two slots used as a circular queue
    logic [1:0]        slot_valid;
    logic [1:0]        slot_consumed;
    logic [1:0]        slot_alloc;
    logic [1:0][1:0]   slot_dw;
    logic [1:0][31:0]  slot_key;
    logic [1:0][63:0]  slot_data;
    logic [1:0][5:0]   slot_set;
    logic [1:0][1:0]   slot_bank;
    logic              read_pointer;
    logic              write_pointer;

    logic              accept;
    logic              pop;
    logic              drop_head;
    logic              head_present;
    logic              head_last;
    logic [1:0]        count_next;

    logic              cancel_armed;
    logic              head_lost;
    logic              lost_drop;
    logic [3:0]        beats_missing;

    logic [1:0]        slot_first;
    logic [1:0]        slot_indexed;
    logic [1:0][7:0]   slot_entry;
    logic [1:0]        slot_hold;

    logic              allocated_response;

    logic [5:0]        first_set;
    logic [5:0]        input_set;
    logic [1:0]        input_bank;
    logic              input_first;
    logic              head_reload;
    logic              other_valid;
    logic [5:0]        next_set;

    function automatic logic [1:0] fold(input logic [5:0] set);
        return set[1:0] ^ set[3:2] ^ set[5:4];
    endfunction

    assign accept = req_valid & req_ready;

    // Classify slots
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        assign slot_first[slot] = slot_alloc[slot] & (slot_dw[slot] == 2'd0);
        assign slot_indexed[slot] = slot_alloc[slot] ? (~slot_first[slot] & alloc_open) : 1'b1;
        assign slot_entry[slot] = slot_alloc[slot] ? alloc_index : slot_key[slot][7:0];
        assign slot_hold[slot] = hold_enable & slot_valid[slot] & slot_indexed[slot] & ~slot_consumed[slot]
                               & (slot_entry[slot] == hold_index);
    end

    // Work out the set and bank of an arriving beat; later allocation beats take the set of their beat 0
    assign input_first = req_alloc & (req_dw == 2'd0);
    assign input_set = req_alloc ? (input_first ? req_addr[5:0] : first_set) : req_index[7:2];
    assign input_bank = req_dw ^ fold(input_set);

    always_ff @(posedge clk) begin
        if (accept & input_first) begin
            first_set <= req_addr[5:0];
        end
    end

    // Keep what the arbiter decides on in flops of their own, ahead of the queue pointer
    assign head_reload = pop | ~head_present;
    assign other_valid = slot_valid[~read_pointer];
    assign next_set = other_valid ? slot_set[~read_pointer] : input_set;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_present <= 1'b0;
        end else if (head_reload) begin
            head_present <= other_valid | accept;
        end
    end

    always_ff @(posedge clk) begin
        if (head_reload) begin
            head_alloc <= other_valid ? slot_alloc[~read_pointer] : req_alloc;
            head_first <= other_valid ? slot_first[~read_pointer] : input_first;
            head_set <= next_set;
            head_bank <= other_valid ? slot_bank[~read_pointer] : input_bank;
            head_high <= 8'd1 << next_set[5:3];
            head_low <= 8'd1 << next_set[2:0];
        end
    end

    // Present the head beat
    assign head_dw = slot_dw[read_pointer];
    assign head_addr = slot_key[read_pointer];
    assign head_index = slot_entry[read_pointer];
    assign head_data = slot_data[read_pointer];
    assign head_consumed = slot_consumed[read_pointer] | slot_hold[read_pointer];
    assign head_last = head_alloc & (head_dw == 2'd3);

    // Note a beat 0 whose set has every way lost, from its second cycle at the head, which keeps
    // the set compare off the grant. Lost marks stay until reset, so the note cannot go stale.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_lost <= 1'b0;
        end else begin
            head_lost <= head_present & head_first & first_lost & ~head_reload;
        end
    end

    // Cancel it unless a snoop holds it, since that snoop may cancel it as well
    assign lost_drop = head_first & head_lost & ~block_first & ~cancel_armed;

    // Drop a cancelled beat 0, then every later beat of that allocation, which finds no open entry
    assign drop_head = head_present
                     & ((head_first & cancel_armed) | lost_drop | (head_alloc & ~head_first & ~alloc_open));
    assign head_valid = head_present & ~drop_head & ~(head_first & block_first);
    assign pop = grant | drop_head;

    // Queue pointers and ready
    assign count_next = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]} + {1'b0, accept} - {1'b0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 2'b00;
            slot_consumed <= 2'b00;
            read_pointer <= 1'b0;
            write_pointer <= 1'b0;
            req_ready <= 1'b0;
        end else begin
            for (int slot = 0; slot < 2; slot++) begin
                if (slot_hold[slot]) begin
                    slot_consumed[slot] <= 1'b1;
                end
            end
            if (pop) begin
                slot_valid[read_pointer] <= 1'b0;
                read_pointer <= ~read_pointer;
            end
            if (accept) begin
                slot_valid[write_pointer] <= 1'b1;
                slot_consumed[write_pointer] <= 1'b0;
                write_pointer <= ~write_pointer;
            end
            req_ready <= count_next != 2'd2;
        end
    end

    // Load the free slot every cycle, which keeps the late accept off 110 enables
    always_ff @(posedge clk) begin
        if (~slot_valid[write_pointer]) begin
            slot_alloc[write_pointer] <= req_alloc;
            slot_dw[write_pointer] <= req_dw;
            slot_key[write_pointer] <= req_alloc ? req_addr : {24'd0, req_index};
            slot_data[write_pointer] <= req_data;
            slot_set[write_pointer] <= input_set;
            slot_bank[write_pointer] <= input_bank;
        end
    end

    // Track the open allocation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_open <= 1'b0;
            alloc_index <= 8'd0;
            cancel_armed <= 1'b0;
        end else begin
            if (grant & head_first) begin
                alloc_open <= 1'b1;
                alloc_index <= grant_index;
            end else if (pop & head_last) begin
                alloc_open <= 1'b0;
            end
            if (cancel) begin
                cancel_armed <= 1'b1;
            end else if (drop_head & head_first) begin
                cancel_armed <= 1'b0;
            end
        end
    end

    // Track the beats of the newest allocation that the port has not accepted yet
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beats_missing <= 4'd0;
        end else if (accept & input_first) begin
            beats_missing <= 4'b1110;
        end else if (accept & req_alloc) begin
            beats_missing[req_dw] <= 1'b0;
        end
    end

    // Poison the snooped doublewords of the open allocation whose beats have not arrived.
    // A beat 0 in the skid buffer belongs to the next allocation, so the open one is complete.
    assign hold_missing = (hold_enable & alloc_open & (alloc_index == hold_index)
                        & ~|(slot_valid & slot_first)) ? beats_missing : 4'd0;

    // Note a beat 0 taken in this cycle, which the snoop compare of this cycle does not see
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_arrived <= 1'b0;
        end else begin
            first_arrived <= accept & input_first;
        end
    end

    // Compare against a snoop address and entry
    assign waiting_match = (slot_valid[0] & slot_first[0] & (slot_key[0] == lookup_addr))
                         | (slot_valid[1] & slot_first[1] & (slot_key[1] == lookup_addr));

    // Return the newest match, the slot behind the head when both match
    for (genvar dw = 0; dw < 4; dw++) begin : g_hold
        logic newer_hit;
        logic older_hit;
        assign newer_hit = slot_hold[~read_pointer] & (slot_dw[~read_pointer] == dw[1:0]);
        assign older_hit = slot_hold[read_pointer] & (slot_dw[read_pointer] == dw[1:0]);
        assign hold_hit[dw] = newer_hit | older_hit;
        assign hold_data[64*dw +: 64] = newer_hit ? slot_data[~read_pointer]
                                      : (older_hit ? slot_data[read_pointer] : 64'd0);
    end

    // Send responses
    assign allocated_response = grant & head_first;

`ifdef SET_CLEANING
    localparam logic [1:0] RSP_CLEAN = 2'd2;

    logic       clean_pending;
    logic [7:0] clean_entry;
    logic       clean_send;

    // Hold a clean request for one cycle behind an allocation response
    assign clean_send = clean_pending & ~allocated_response & ~cancel & ~lost_drop;
    assign clean_busy = clean_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clean_pending <= 1'b0;
            clean_entry <= 8'd0;
        end else if (clean_valid) begin
            clean_pending <= 1'b1;
            clean_entry <= clean_index;
        end else if (clean_send) begin
            clean_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_code <= RSP_ALLOCATED;
            rsp_index <= 8'd0;
        end else begin
            rsp_valid <= allocated_response | cancel | lost_drop | clean_send;
            if (allocated_response) begin
                rsp_code <= RSP_ALLOCATED;
                rsp_index <= grant_index;
            end else if (cancel | lost_drop) begin
                rsp_code <= RSP_CANCELLED;
                rsp_index <= 8'd0;
            end else if (clean_send) begin
                rsp_code <= RSP_CLEAN;
                rsp_index <= clean_entry;
            end
        end
    end
`else
    assign clean_busy = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_code <= RSP_ALLOCATED;
            rsp_index <= 8'd0;
        end else begin
            rsp_valid <= allocated_response | cancel | lost_drop;
            if (allocated_response) begin
                rsp_code <= RSP_ALLOCATED;
                rsp_index <= grant_index;
            end else if (cancel | lost_drop) begin
                rsp_code <= RSP_CANCELLED;
                rsp_index <= 8'd0;
            end
        end
    end
`endif

endmodule
