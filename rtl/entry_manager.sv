// Entry state and free-way choice

module entry_manager (
    input  logic            clk,
    input  logic            rst_n,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]      first_request,
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0][5:0] first_set,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0][7:0] first_high,
    input  logic [3:0][7:0] first_low,
    output logic [3:0]      has_free,
    output logic [3:0][1:0] free_way,
    output logic [3:0]      first_lost,

    input  logic            alloc_valid,
    input  logic [3:0]      alloc_grant,
    input  logic [1:0]      alloc_port,
    input  logic [7:0]      alloc_index,

    input  logic [3:0][7:0] port_index,
    output logic [3:0]      port_owned,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]      check_index,
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic            store_applied,
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic            lookup_busy,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [5:0]      lookup_set,
    output logic [3:0]      lookup_valid,
    output logic [3:0]      lookup_releasing,
    output logic [3:0]      lookup_lost_next,
    output logic [3:0][1:0] lookup_owner,

    input  logic [5:0]      mark_set,
    input  logic [3:0]      mark_releasing,
    input  logic [3:0]      mark_lost,
    input  logic            release_valid,
    input  logic [5:0]      release_set,
    input  logic [3:0]      release_ways,

    input  logic [7:0]      scrub_index,
    output logic            scrub_candidate,
    output logic [3:0]      scrub_open_next,
    output logic [3:0]      scrub_lost_next,
    input  logic [3:0]      scrub_lost_ways,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]      clean_busy,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]      clean_valid,
    output logic [7:0]      clean_index
);

    logic [255:0]   valid;
    logic [255:0]   releasing;
    logic [255:0]   lost;
    logic [1:0]     owner [256];
    logic           owner_write;
    logic [7:0]     owner_index;
    logic [1:0]     owner_port;

    logic [3:0][3:0]  request_valid;
    logic [3:0][63:0] request_set;
    logic [3:0][63:0] way_valid;
    logic [63:0]      alloc_set;
    logic [5:0]      read_set;
    logic [3:0]      lookup_lost;

    // Find the lowest free way of every requested set in parallel, ahead of the port choice.
    // The sets arrive decoded in two halves, so these are and-or trees rather than 64-way muxes.
    for (genvar way = 0; way < 4; way++) begin : g_way_valid
        for (genvar set = 0; set < 64; set++) begin : g_set
            assign way_valid[way][set] = valid[4 * set + way];
        end
    end

    // Mark sets whose four ways are lost, which no release can free until reset
    logic [63:0] set_lost;

    for (genvar set = 0; set < 64; set++) begin : g_set_lost
        assign set_lost[set] = &lost[4 * set +: 4];
    end

    for (genvar port = 0; port < 4; port++) begin : g_free
        for (genvar set = 0; set < 64; set++) begin : g_set
            assign request_set[port][set] = first_high[port][set / 8] & first_low[port][set % 8];
        end
        for (genvar way = 0; way < 4; way++) begin : g_way
            assign request_valid[port][way] = |(request_set[port] & way_valid[way]);
        end
        assign has_free[port] = ~&request_valid[port];
        assign first_lost[port] = |(request_set[port] & set_lost);
        assign free_way[port] = ~request_valid[port][0] ? 2'd0
                              : (~request_valid[port][1] ? 2'd1
                              : (~request_valid[port][2] ? 2'd2 : 2'd3));
    end

    // Check each port's head entry as it will stand after this cycle's edge.
    // A releasing mark or a release in this cycle removes the entry, and the owner is the
    // one after the pending owner write, which is looked up once for all ports.
    logic [255:0]      owned_open;
    logic [3:0][255:0] port_open;
    logic              written_open;

    for (genvar entry = 0; entry < 256; entry++) begin : g_owned
        assign owned_open[entry] = valid[entry] & ~releasing[entry];
        for (genvar port = 0; port < 4; port++) begin : g_port
            assign port_open[port][entry] = owned_open[entry] & (owner[entry] == port[1:0]);
        end
    end

    assign written_open = owned_open[owner_index];

    for (genvar port = 0; port < 4; port++) begin : g_port_check
        logic written;
        logic open;
        logic marked;
        logic released;

        assign written = owner_write & (owner_index == port_index[port]);
        assign open = written ? (written_open & (owner_port == port[1:0])) : port_open[port][port_index[port]];
        assign marked = (mark_set == port_index[port][7:2]) & mark_releasing[port_index[port][1:0]];
        assign released = release_valid & (release_set == port_index[port][7:2]) & release_ways[port_index[port][1:0]];
        assign port_owned[port] = open & ~marked & ~released;
    end

    // Look up the scrubbed entry in one vector, which keeps the lost mark off the start decision
    logic [255:0] candidate;

    assign candidate = valid & ~releasing & ~lost;
    assign scrub_candidate = candidate[scrub_index];

    // Give the scrubber its set as it will stand after this cycle's edge, for flops of its own
    logic [3:0] scrub_allocated;
    logic [3:0] scrub_marked;
    logic [3:0] scrub_released;
    logic [3:0] scrub_marked_lost;
    logic       scrub_mark_set;
    logic       scrub_release_set;

    assign scrub_mark_set = mark_set == scrub_index[7:2];
    assign scrub_release_set = release_valid & (release_set == scrub_index[7:2]);

    for (genvar way = 0; way < 4; way++) begin : g_scrub_way
        logic [7:0] entry;
        assign entry = {scrub_index[7:2], way[1:0]};
        assign scrub_allocated[way] = alloc_valid & (alloc_index == entry);
        assign scrub_marked[way] = scrub_mark_set & mark_releasing[way];
        assign scrub_released[way] = scrub_release_set & release_ways[way];
        assign scrub_marked_lost[way] = scrub_mark_set & mark_lost[way];
        assign scrub_open_next[way] = (valid[entry] | scrub_allocated[way]) & ~releasing[entry]
                                    & ~scrub_marked[way] & ~scrub_released[way];
        assign scrub_lost_next[way] = lost[entry] | scrub_marked_lost[way] | scrub_lost_ways[way];
    end

    // Read the snooped set
    assign lookup_valid = valid[{read_set, 2'd0} +: 4];
    assign lookup_releasing = releasing[{read_set, 2'd0} +: 4];
    assign lookup_lost = lost[{read_set, 2'd0} +: 4];

    // Give the snoop its set's lost marks as they will stand after this cycle's edge. A scrub read
    // can mark a way lost in the cycle the snoop samples, and the snoop must not count it again.
    // Only the scrubber can mark then, because no other snoop is in cycle 3.
    assign lookup_lost_next = lookup_lost | (scrub_lost_ways & {4{scrub_index[7:2] == lookup_set}});

    for (genvar way = 0; way < 4; way++) begin : g_owner
        assign lookup_owner[way] = (owner_write & (owner_index == {read_set, way[1:0]})) ? owner_port
                                 : owner[{read_set, way[1:0]}];
    end

    // Decode the updating entries, in two halves to share the decoders
    logic [7:0]   mark_high;
    logic [7:0]   mark_low;
    logic [7:0]   release_high;
    logic [7:0]   release_low;
    logic [7:0]   scrub_high;
    logic [7:0]   scrub_low;
    logic [255:0] release_entry;
    logic [255:0] alloc_entry;
    logic [255:0] releasing_entry;
    logic [255:0] lost_entry;

    for (genvar code = 0; code < 8; code++) begin : g_set_decode
        assign mark_high[code] = mark_set[5:3] == code[2:0];
        assign mark_low[code] = mark_set[2:0] == code[2:0];
        assign release_high[code] = release_valid & (release_set[5:3] == code[2:0]);
        assign release_low[code] = release_set[2:0] == code[2:0];
        assign scrub_high[code] = scrub_index[7:5] == code[2:0];
        assign scrub_low[code] = scrub_index[4:2] == code[2:0];
    end

    // Select the granted port's decoded set, which is shorter than decoding the chosen index
    for (genvar set = 0; set < 64; set++) begin : g_alloc_set
        assign alloc_set[set] = |(alloc_grant & {request_set[3][set], request_set[2][set], request_set[1][set], request_set[0][set]});
    end

    for (genvar entry = 0; entry < 256; entry++) begin : g_entry
        localparam int SET = entry / 4;
        localparam int WAY = entry % 4;
        assign release_entry[entry] = release_high[SET / 8] & release_low[SET % 8] & release_ways[WAY];
        assign releasing_entry[entry] = mark_high[SET / 8] & mark_low[SET % 8] & mark_releasing[WAY];
        assign alloc_entry[entry] = alloc_set[SET] & (alloc_index[1:0] == WAY[1:0]);
        assign lost_entry[entry] = (mark_high[SET / 8] & mark_low[SET % 8] & mark_lost[WAY])
                                 | (scrub_high[SET / 8] & scrub_low[SET % 8] & scrub_lost_ways[WAY]);
    end

    // Update entry state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            releasing <= '0;
            lost <= '0;
        end else begin
            valid <= (valid | alloc_entry) & ~release_entry;
            releasing <= (releasing | releasing_entry) & ~release_entry;
            lost <= lost | lost_entry;
        end
    end

    // Write the owner a cycle after the choice, which keeps the choice off 512 enables, and bypass it meanwhile
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner_write <= 1'b0;
        end else begin
            owner_write <= alloc_valid;
        end
    end

    always_ff @(posedge clk) begin
        owner_index <= alloc_index;
        owner_port <= alloc_port;
        if (owner_write) begin
            owner[owner_index] <= owner_port;
        end
    end

`ifdef SET_CLEANING
    logic [2:0]      age [64];
    logic            store_touch;
    logic [7:0]      store_index;
    logic [2:0]      owner_age;
    logic [63:0]     clean_pending;
    logic [1:0]      clean_way [64];
    logic [255:0]    clean_end;

    logic [3:0]      blocked;
    logic [3:0][5:0] blocked_set;
    logic [1:0]      scan_port;

    logic            select_valid;
    logic [5:0]      select_set;
    logic [1:0]      select_port;
    logic            victim_valid;
    logic [1:0]      victim_way;
    logic [1:0]      victim_owner;
    logic            touched;
    logic            set_touched;

    logic [2:0]      select_age;
    logic [1:0]      oldest_way;
    logic [3:0]      open_ways;
    logic [1:0]      open_way;
    logic [1:0]      partner_way;
    logic [1:0]      other_way;
    logic            victim_ok;
    logic            issue;

    function automatic logic [2:0] touch(input logic [2:0] bits, input logic [1:0] way);
        logic [2:0] result;
        result = bits;
        result[0] = ~way[1];
        if (way[1]) begin
            result[2] = ~way[0];
        end else begin
            result[1] = ~way[0];
        end
        return result;
    endfunction

    // Share the snoop's set read, which the snoop owns in its sampling cycle
    assign read_set = lookup_busy ? lookup_set : select_set;

    // Age sets on allocations and applied stores, a cycle late
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_touch <= 1'b0;
        end else begin
            store_touch <= store_applied;
        end
    end

    always_ff @(posedge clk) begin
        store_index <= check_index;
    end

    // Touch each set in place, the allocation first and then the store when both meet in one cycle
    for (genvar set = 0; set < 64; set++) begin : g_age
        logic       owner_hit;
        logic       store_hit;
        logic [2:0] owner_touched;

        assign owner_hit = owner_write & (owner_index[7:2] == set[5:0]);
        assign store_hit = store_touch & (store_index[7:2] == set[5:0]);
        assign owner_touched = owner_hit ? touch(age[set], owner_index[1:0]) : age[set];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                age[set] <= 3'd0;
            end else if (owner_hit | store_hit) begin
                age[set] <= store_hit ? touch(owner_touched, store_index[1:0]) : owner_touched;
            end
        end
    end

    // Register full sets, off the free-way choice
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blocked <= 4'd0;
            scan_port <= 2'd0;
        end else begin
            blocked <= first_request & ~has_free;
            if (~select_valid) begin
                scan_port <= scan_port + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        blocked_set <= first_set;
    end

    // Name the oldest way that is neither lost nor releasing, in a full set that frees no way by itself
    // Read the ages as the next edge leaves them, because an allocation touches them a cycle
    // after it marks its way valid, so a set can look full while its ages are still stale
    assign owner_age = (owner_write & (owner_index[7:2] == select_set))
                     ? touch(age[select_set], owner_index[1:0]) : age[select_set];
    assign select_age = (store_touch & (store_index[7:2] == select_set))
                      ? touch(owner_age, store_index[1:0]) : owner_age;
    assign oldest_way = select_age[0] ? {1'b1, select_age[2]} : {1'b0, select_age[1]};
    assign open_ways = lookup_valid & ~lookup_lost & ~lookup_releasing;
    assign partner_way = oldest_way ^ 2'd1;
    assign other_way = select_age[0] ? {1'b0, select_age[1]} : {1'b1, select_age[2]};
    assign open_way = open_ways[partner_way] ? partner_way : (open_ways[other_way] ? other_way : other_way ^ 2'd1);
    assign victim_ok = (&lookup_valid) & ~|lookup_releasing & |open_ways & ~clean_pending[select_set];

    // Give up when the set changes while the request is prepared. An allocation into the set
    // needs no term, because the set was full when it was read and only a release, caught here
    // a cycle earlier, frees a way.
    assign set_touched = (release_valid & (release_set == select_set))
                       | ((mark_set == select_set) & |(mark_releasing | mark_lost))
                       | (|scrub_lost_ways & (scrub_index[7:2] == select_set));

    // Send only while the port's beat 0 still waits. The blocked flags are a cycle old, and a
    // grant or cancel in the cycle the set was selected is not caught by set_touched.
    assign issue = victim_valid & first_request[select_port] & ~touched & ~set_touched & ~clean_busy[victim_owner];

    // Visit one blocked port at a time
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            victim_valid <= 1'b0;
            touched <= 1'b0;
        end else if (victim_valid) begin
            select_valid <= 1'b0;
            victim_valid <= 1'b0;
        end else if (select_valid) begin
            if (~lookup_busy) begin
                select_valid <= victim_ok;
                victim_valid <= victim_ok;
                touched <= set_touched;
            end
        end else begin
            select_valid <= blocked[scan_port];
        end
    end

    always_ff @(posedge clk) begin
        if (~select_valid) begin
            select_set <= blocked_set[scan_port];
            select_port <= scan_port;
        end
        if (select_valid & ~victim_valid) begin
            victim_way <= open_ways[oldest_way] ? oldest_way : open_way;
            victim_owner <= lookup_owner[open_ways[oldest_way] ? oldest_way : open_way];
        end
    end

    // Keep one request per set until its way is released or lost
    assign clean_end = release_entry | lost_entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clean_valid <= 4'd0;
            clean_index <= 8'd0;
            clean_pending <= '0;
        end else begin
            clean_valid <= 4'd0;
            if (issue) begin
                clean_valid[victim_owner] <= 1'b1;
                clean_index <= {select_set, victim_way};
            end
            for (int set = 0; set < 64; set++) begin
                if (issue & (select_set == set[5:0])) begin
                    clean_pending[set] <= 1'b1;
                end else if (clean_end[{set[5:0], clean_way[set]}]) begin
                    clean_pending[set] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            clean_way[select_set] <= victim_way;
        end
    end
`else
    assign read_set = lookup_set;
    assign clean_valid = 4'd0;
    assign clean_index = 8'd0;
`endif

endmodule
