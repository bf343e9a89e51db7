// Dirty-line mirror buffer

module mirror_buffer #(
    parameter int COMBINE_DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         upd0_req_valid,
    output logic         upd0_req_ready,
    input  logic         upd0_req_alloc,
    input  logic [1:0]   upd0_req_dw,
    input  logic [31:0]  upd0_req_addr,
    input  logic [7:0]   upd0_req_index,
    input  logic [63:0]  upd0_req_data,
    output logic         upd0_rsp_valid,
    output logic [1:0]   upd0_rsp_code,
    output logic [7:0]   upd0_rsp_index,

    input  logic         upd1_req_valid,
    output logic         upd1_req_ready,
    input  logic         upd1_req_alloc,
    input  logic [1:0]   upd1_req_dw,
    input  logic [31:0]  upd1_req_addr,
    input  logic [7:0]   upd1_req_index,
    input  logic [63:0]  upd1_req_data,
    output logic         upd1_rsp_valid,
    output logic [1:0]   upd1_rsp_code,
    output logic [7:0]   upd1_rsp_index,

    input  logic         upd2_req_valid,
    output logic         upd2_req_ready,
    input  logic         upd2_req_alloc,
    input  logic [1:0]   upd2_req_dw,
    input  logic [31:0]  upd2_req_addr,
    input  logic [7:0]   upd2_req_index,
    input  logic [63:0]  upd2_req_data,
    output logic         upd2_rsp_valid,
    output logic [1:0]   upd2_rsp_code,
    output logic [7:0]   upd2_rsp_index,

    input  logic         upd3_req_valid,
    output logic         upd3_req_ready,
    input  logic         upd3_req_alloc,
    input  logic [1:0]   upd3_req_dw,
    input  logic [31:0]  upd3_req_addr,
    input  logic [7:0]   upd3_req_index,
    input  logic [63:0]  upd3_req_data,
    output logic         upd3_rsp_valid,
    output logic [1:0]   upd3_rsp_code,
    output logic [7:0]   upd3_rsp_index,

    input  logic         snp_req_valid,
    output logic         snp_req_ready,
    input  logic [31:0]  snp_req_addr,
    output logic         snp_rsp_valid,
    input  logic         snp_rsp_ready,
    output logic         snp_rsp_hit,
    output logic [255:0] snp_rsp_data,
    output logic [3:0]   snp_rsp_poison,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    input  logic         scan_mode,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

`ifdef SET_CLEANING
    localparam logic [31:0] IDENTITY = 32'h4D42_0002;
`else
    localparam logic [31:0] IDENTITY = 32'h4D42_0001;
`endif

    logic core_rst_n;
    logic ring_reset_n;

    // Update ports
    logic [3:0]        req_valid;
    logic [3:0]        req_ready;
    logic [3:0]        req_alloc;
    logic [3:0][1:0]   req_dw;
    logic [3:0][31:0]  req_addr;
    logic [3:0][7:0]   req_index;
    logic [3:0][63:0]  req_data;
    logic [3:0]        rsp_valid;
    logic [3:0][1:0]   rsp_code;
    logic [3:0][7:0]   rsp_index;

    logic [3:0]        head_valid;
    logic [3:0]        head_alloc;
    logic [3:0]        head_first;
    logic [3:0][5:0]   head_set;
    logic [3:0][1:0]   head_bank;
    logic [3:0][7:0]   head_high;
    logic [3:0][7:0]   head_low;
    logic [3:0][1:0]   head_dw;
    logic [3:0][31:0]  head_addr;
    logic [3:0][7:0]   head_index;
    logic [3:0][63:0]  head_data;
    logic [3:0]        head_consumed;
    logic [3:0]        grant;
    logic [3:0]        alloc_open;
    logic [3:0][7:0]   alloc_entry;
    logic [3:0]        waiting_match;
    logic [3:0]        first_arrived;
    logic [3:0]        block_first;
    logic [3:0]        cancel;
    logic [3:0]        port_hold_enable;
    logic [3:0][3:0]   port_hold_hit;
    logic [3:0][255:0] port_hold_data;
    logic [3:0][3:0]   port_hold_missing;
    logic [3:0]        clean_valid;
    logic [7:0]        clean_index;
    logic [3:0]        clean_busy;

    // Arbiter and entries
    logic              alloc_valid;
    logic [3:0]        alloc_grant;
    logic [1:0]        alloc_port;
    logic [7:0]        alloc_index;
    logic [25:0]       alloc_tag;
    logic [3:0]        has_free;
    logic [3:0][1:0]   free_way;
    logic [3:0]        first_lost;
    logic              stage_valid;
    logic              stage_alloc;
    logic [7:0]        stage_index;
    logic [3:0]        port_owned;
    logic              stage_hold_hit;
    logic [1:0]        stage_hold_dw;
    logic [63:0]       stage_hold_data;
    logic              insert_valid;
    logic [7:0]        insert_index;
    logic [1:0]        insert_dw;
    logic [63:0]       insert_data;
    logic              store_applied;
    logic              store_error;

    // Snoop path
    logic              lookup_read;
    logic [31:0]       lookup_addr;
    logic              lookup_sample;
    logic [3:0]        set_valid;
    logic [3:0]        set_releasing;
    logic [3:0]        set_lost_next;
    logic [3:0][1:0]   set_owner;
    logic [3:0]        pending_override;
    logic [3:0]        pending_match;
    logic              pending_room;
    logic [5:0]        mark_set;
    logic [3:0]        mark_releasing;
    logic [3:0]        mark_lost;
    logic              data_read;
    logic              data_read_next;
    logic              scrub_start;
    logic              macros_busy;
    logic [7:0]        data_index;
    logic              hold_enable;
    logic [7:0]        hold_index;
    logic [1:0]        hold_owner;
    logic              release_valid;
    logic [5:0]        release_set;
    logic [3:0]        release_ways;
    logic              slot_free;
    logic [3:0][25:0]  way_tag;
    logic [3:0]        way_single;
    logic [3:0]        way_double;
    logic [3:0]        way_hit;

    // Buffer and data
    logic [3:0]        lookup_hit;
    logic [3:0]        buffer_hold_hit;
    logic [3:0][63:0]  buffer_hold_data;
    logic [3:0][2:0]   free_count;
    logic [3:0]        drain_valid;
    logic [3:0][7:0]   drain_index;
    logic [3:0][63:0]  drain_data;
    logic [3:0]        drain_poison;
    logic [3:0][63:0]  bank_data;
    logic [3:0]        bank_single;
    logic [3:0]        bank_double;
    logic [3:0]        bank_mark;
    logic [3:0]        bank_mark_mixed;

    // Scrubber
    logic [7:0]        scrub_index;
    logic              scrub_read;
    logic              scrub_candidate;
    logic [3:0]        scrub_open_next;
    logic [3:0]        scrub_lost_next;
    logic [3:0]        scrub_pending;
    logic              fix_busy;
    logic              scrub_filling;
    logic [3:0]        weak_valid;
    logic [3:0][63:0]  weak_data;
    logic [3:0]        weak_poison;
    logic [3:0]        fix_ways;
    logic [3:0]        scrub_lost_ways;

    // Settings, injection and counters
    logic [15:0]       scrub_interval;
    logic [63:0]       inject_data_mask;
    logic [15:0]       inject_check_mask;
    logic [31:0]       inject_tag_mask;
    logic              inject_data_armed;
    logic              inject_tag_armed;
    logic              inject_data_taken;
    logic              inject_tag_taken;
    logic [6:0]        counter_clear;
    logic [111:0]      counts;
    logic [15:0]       ring_scrub_interval;
    logic [63:0]       ring_inject_data_mask;
    logic [15:0]       ring_inject_check_mask;
    logic [31:0]       ring_inject_tag_mask;
    logic              ring_inject_data_arm;
    logic              ring_inject_tag_arm;
    logic [6:0]        ring_counter_clear;
    logic [111:0]      ring_counts;
    logic [1:0]        ring_inject_armed;
    logic [2:0]        snoop_tag_corrected;
    logic [2:0]        snoop_tag_uncorrectable;
    logic [2:0]        data_corrected;
    logic [2:0]        data_uncorrectable;
    logic              snoop_error;
    logic [3:0]        scrub_corrected;
    logic [3:0]        scrub_uncorrectable;
    logic [2:0]        scrub_tag_uncorrectable;
    logic [3:0]        tag_uncorrectable;
    logic [2:0]        protocol_errors;

    // Resets
    reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(core_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(ring_reset_n)
    );

    // Gather the update ports
    assign req_valid = {upd3_req_valid, upd2_req_valid, upd1_req_valid, upd0_req_valid};
    assign req_alloc = {upd3_req_alloc, upd2_req_alloc, upd1_req_alloc, upd0_req_alloc};
    assign req_dw = {upd3_req_dw, upd2_req_dw, upd1_req_dw, upd0_req_dw};
    assign req_addr = {upd3_req_addr, upd2_req_addr, upd1_req_addr, upd0_req_addr};
    assign req_index = {upd3_req_index, upd2_req_index, upd1_req_index, upd0_req_index};
    assign req_data = {upd3_req_data, upd2_req_data, upd1_req_data, upd0_req_data};

    assign {upd3_req_ready, upd2_req_ready, upd1_req_ready, upd0_req_ready} = req_ready;
    assign {upd3_rsp_valid, upd2_rsp_valid, upd1_rsp_valid, upd0_rsp_valid} = rsp_valid;
    assign {upd3_rsp_code, upd2_rsp_code, upd1_rsp_code, upd0_rsp_code} = rsp_code;
    assign {upd3_rsp_index, upd2_rsp_index, upd1_rsp_index, upd0_rsp_index} = rsp_index;

    for (genvar port = 0; port < 4; port++) begin : g_port
        assign port_hold_enable[port] = hold_enable & (hold_owner == port[1:0]);

        update_port u_port (
            .clk(clk),
            .rst_n(core_rst_n),
            .req_valid(req_valid[port]),
            .req_ready(req_ready[port]),
            .req_alloc(req_alloc[port]),
            .req_dw(req_dw[port]),
            .req_addr(req_addr[port]),
            .req_index(req_index[port]),
            .req_data(req_data[port]),
            .rsp_valid(rsp_valid[port]),
            .rsp_code(rsp_code[port]),
            .rsp_index(rsp_index[port]),
            .head_valid(head_valid[port]),
            .head_alloc(head_alloc[port]),
            .head_first(head_first[port]),
            .head_set(head_set[port]),
            .head_bank(head_bank[port]),
            .head_high(head_high[port]),
            .head_low(head_low[port]),
            .head_dw(head_dw[port]),
            .head_addr(head_addr[port]),
            .head_index(head_index[port]),
            .head_data(head_data[port]),
            .head_consumed(head_consumed[port]),
            .grant(grant[port]),
            .grant_index(alloc_index),
            .alloc_open(alloc_open[port]),
            .alloc_index(alloc_entry[port]),
            .lookup_addr(lookup_addr),
            .waiting_match(waiting_match[port]),
            .first_arrived(first_arrived[port]),
            .block_first(block_first[port]),
            .cancel(cancel[port]),
            .first_lost(first_lost[port]),
            .hold_enable(port_hold_enable[port]),
            .hold_index(hold_index),
            .hold_hit(port_hold_hit[port]),
            .hold_data(port_hold_data[port]),
            .hold_missing(port_hold_missing[port]),
            .clean_valid(clean_valid[port]),
            .clean_index(clean_index),
            .clean_busy(clean_busy[port])
        );
    end

    update_arbiter u_arbiter (
        .clk(clk),
        .rst_n(core_rst_n),
        .head_valid(head_valid),
        .head_alloc(head_alloc),
        .head_first(head_first),
        .head_set(head_set),
        .head_bank(head_bank),
        .head_dw(head_dw),
        .head_addr(head_addr),
        .head_index(head_index),
        .head_data(head_data),
        .head_consumed(head_consumed),
        .grant(grant),
        .has_free(has_free),
        .free_way(free_way),
        .pending_room(pending_room),
        .free_count(free_count),
        .drain_valid(drain_valid),
        .alloc_valid(alloc_valid),
        .alloc_grant(alloc_grant),
        .alloc_port(alloc_port),
        .alloc_index(alloc_index),
        .alloc_tag(alloc_tag),
        .stage_valid(stage_valid),
        .stage_alloc(stage_alloc),
        .stage_index(stage_index),
        .port_owned(port_owned),
        .hold_enable(hold_enable),
        .hold_index(hold_index),
        .hold_owner(hold_owner),
        .hold_hit(stage_hold_hit),
        .hold_dw(stage_hold_dw),
        .hold_data(stage_hold_data),
        .insert_valid(insert_valid),
        .insert_index(insert_index),
        .insert_dw(insert_dw),
        .insert_data(insert_data),
        .store_applied(store_applied),
        .protocol_error(store_error)
    );

    entry_manager u_entries (
        .clk(clk),
        .rst_n(core_rst_n),
        .first_request(head_valid & head_first),
        .first_set(head_set),
        .first_high(head_high),
        .first_low(head_low),
        .has_free(has_free),
        .free_way(free_way),
        .first_lost(first_lost),
        .alloc_valid(alloc_valid),
        .alloc_grant(alloc_grant),
        .alloc_port(alloc_port),
        .alloc_index(alloc_index),
        .port_index(head_index),
        .port_owned(port_owned),
        .check_index(stage_index),
        .store_applied(store_applied),
        .lookup_busy(lookup_sample),
        .lookup_set(lookup_addr[5:0]),
        .lookup_valid(set_valid),
        .lookup_releasing(set_releasing),
        .lookup_lost_next(set_lost_next),
        .lookup_owner(set_owner),
        .mark_set(mark_set),
        .mark_releasing(mark_releasing),
        .mark_lost(mark_lost),
        .release_valid(release_valid),
        .release_set(release_set),
        .release_ways(release_ways),
        .scrub_index(scrub_index),
        .scrub_candidate(scrub_candidate),
        .scrub_open_next(scrub_open_next),
        .scrub_lost_next(scrub_lost_next),
        .scrub_lost_ways(scrub_lost_ways),
        .clean_busy(clean_busy),
        .clean_valid(clean_valid),
        .clean_index(clean_index)
    );

    tag_store u_tags (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .lookup_read(lookup_read),
        .lookup_set(lookup_addr[5:0]),
        .scrub_read(scrub_read),
        .scrub_set(scrub_index[7:2]),
        .compare_set(lookup_addr[5:0]),
        .compare_tag(lookup_addr[31:6]),
        .pending_override(pending_override),
        .pending_match(pending_match),
        .alloc_valid(alloc_valid),
        .alloc_index(alloc_index),
        .alloc_tag(alloc_tag),
        .pending_room(pending_room),
        .scrub_pending(scrub_pending),
        .fix_ways(fix_ways),
        .fix_busy(fix_busy),
        .inject_armed(inject_tag_armed),
        .inject_mask(inject_tag_mask),
        .inject_taken(inject_tag_taken),
        .way_tag(way_tag),
        .way_single(way_single),
        .way_double(way_double),
        .way_hit(way_hit)
    );

    combine_buffer #(
        .COMBINE_DEPTH(COMBINE_DEPTH)
    ) u_buffer (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .insert_pending(stage_valid),
        .insert_valid(insert_valid),
        .insert_index(insert_index),
        .insert_dw(insert_dw),
        .insert_data(insert_data),
        .weak_valid(weak_valid),
        .weak_index(scrub_index),
        .weak_data(weak_data),
        .weak_poison(weak_poison),
        .hold_enable(hold_enable),
        .hold_index(hold_index),
        .probe_index(scrub_index),
        .lookup_hit(lookup_hit),
        .hold_hit(buffer_hold_hit),
        .hold_data(buffer_hold_data),
        .release_valid(release_valid),
        .release_set(release_set),
        .release_ways(release_ways),
        .free_count(free_count),
        .drain_enable(~macros_busy),
        .drain_valid(drain_valid),
        .drain_index(drain_index),
        .drain_data(drain_data),
        .drain_poison(drain_poison)
    );

    // Hold the drain off the data macros in snoop and scrub reads, from a flop of its own
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            macros_busy <= 1'b0;
        end else begin
            macros_busy <= data_read_next | scrub_start;
        end
    end

    data_store u_data (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .read_valid(data_read | scrub_read),
        .read_index(data_read ? data_index : scrub_index),
        .drain_valid(drain_valid),
        .drain_index(drain_index),
        .drain_data(drain_data),
        .drain_poison(drain_poison),
        .inject_armed(inject_data_armed),
        .inject_data_mask(inject_data_mask),
        .inject_check_mask(inject_check_mask),
        .inject_taken(inject_data_taken),
        .bank_data(bank_data),
        .bank_single(bank_single),
        .bank_double(bank_double),
        .bank_mark(bank_mark),
        .bank_mark_mixed(bank_mark_mixed)
    );

    snoop_pipeline u_snoop (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .snp_req_valid(snp_req_valid),
        .snp_req_ready(snp_req_ready),
        .snp_req_addr(snp_req_addr),
        .snp_rsp_valid(snp_rsp_valid),
        .snp_rsp_ready(snp_rsp_ready),
        .snp_rsp_hit(snp_rsp_hit),
        .snp_rsp_data(snp_rsp_data),
        .snp_rsp_poison(snp_rsp_poison),
        .lookup_read(lookup_read),
        .lookup_addr(lookup_addr),
        .lookup_sample(lookup_sample),
        .set_valid(set_valid),
        .set_releasing(set_releasing),
        .set_lost_next(set_lost_next),
        .set_owner(set_owner),
        .pending_override(pending_override),
        .pending_match(pending_match),
        .waiting_match(waiting_match),
        .first_arrived(first_arrived),
        .block_first(block_first),
        .way_hit(way_hit),
        .way_single(way_single),
        .way_double(way_double),
        .mark_set(mark_set),
        .mark_releasing(mark_releasing),
        .mark_lost(mark_lost),
        .cancel(cancel),
        .data_read(data_read),
        .data_read_next(data_read_next),
        .data_index(data_index),
        .hold_enable(hold_enable),
        .hold_index(hold_index),
        .hold_owner(hold_owner),
        .port_hold_hit(port_hold_hit),
        .port_hold_data(port_hold_data),
        .port_hold_missing(port_hold_missing),
        .stage_hold_hit(stage_hold_hit),
        .stage_hold_dw(stage_hold_dw),
        .stage_hold_data(stage_hold_data),
        .buffer_hold_hit(buffer_hold_hit),
        .buffer_hold_data(buffer_hold_data),
        .bank_data(bank_data),
        .bank_single(bank_single),
        .bank_double(bank_double),
        .bank_mark(bank_mark),
        .release_valid(release_valid),
        .release_set(release_set),
        .release_ways(release_ways),
        .slot_free(slot_free),
        .tag_corrected(snoop_tag_corrected),
        .tag_uncorrectable(snoop_tag_uncorrectable),
        .data_corrected(data_corrected),
        .data_uncorrectable(data_uncorrectable),
        .protocol_error(snoop_error)
    );

    // Keep the scrubber off entries whose allocation beats are still on the way
    always_comb begin
        scrub_filling = stage_valid & stage_alloc & (stage_index == scrub_index);
        for (int port = 0; port < 4; port++) begin
            if (alloc_open[port] & (alloc_entry[port] == scrub_index)) begin
                scrub_filling = 1'b1;
            end
        end
    end

    scrubber u_scrubber (
        .clk(clk),
        .rst_n(core_rst_n),
        .scrub_interval(scrub_interval),
        .slot_free(slot_free),
        .free_count(free_count),
        .scrub_index(scrub_index),
        .scrub_read(scrub_read),
        .scrub_start(scrub_start),
        .entry_candidate(scrub_candidate),
        .entry_filling(scrub_filling),
        .set_open_next(scrub_open_next),
        .set_lost_next(scrub_lost_next),
        .set_pending(scrub_pending),
        .tag_busy(fix_busy),
        .lookup_hit(lookup_hit),
        .insert_valid(insert_valid),
        .insert_index(insert_index),
        .insert_dw(insert_dw),
        .alloc_valid(alloc_valid),
        .alloc_index(alloc_index),
        .bank_data(bank_data),
        .bank_single(bank_single),
        .bank_double(bank_double),
        .bank_mark(bank_mark),
        .bank_mark_mixed(bank_mark_mixed),
        .way_single(way_single),
        .way_double(way_double),
        .weak_valid(weak_valid),
        .weak_data(weak_data),
        .weak_poison(weak_poison),
        .fix_ways(fix_ways),
        .lost_ways(scrub_lost_ways),
        .scrub_corrected(scrub_corrected),
        .scrub_uncorrectable(scrub_uncorrectable),
        .tag_uncorrectable(scrub_tag_uncorrectable)
    );

    // Count errors
    assign tag_uncorrectable = {1'b0, snoop_tag_uncorrectable} + {1'b0, scrub_tag_uncorrectable};
    assign protocol_errors = {2'd0, store_error} + {2'd0, snoop_error};

    error_counters u_counters (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .data_corrected(data_corrected),
        .data_uncorrectable(data_uncorrectable),
        .tag_corrected(snoop_tag_corrected),
        .tag_uncorrectable(tag_uncorrectable),
        .scrub_corrected(scrub_corrected),
        .scrub_uncorrectable(scrub_uncorrectable),
        .protocol_errors(protocol_errors),
        .clear(counter_clear),
        .counts(counts)
    );

    // Register ring
    ring_node u_ring_node (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_reset_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scrub_interval(ring_scrub_interval),
        .inject_data_mask(ring_inject_data_mask),
        .inject_check_mask(ring_inject_check_mask),
        .inject_tag_mask(ring_inject_tag_mask),
        .inject_data_arm(ring_inject_data_arm),
        .inject_tag_arm(ring_inject_tag_arm),
        .counter_clear(ring_counter_clear),
        .counts(ring_counts),
        .inject_armed(ring_inject_armed),
        .identity(IDENTITY)
    );

    ring_bridge u_ring_bridge (
        .clk(clk),
        .rst_n(core_rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_reset_n),
        .ring_scrub_interval(ring_scrub_interval),
        .ring_inject_data_mask(ring_inject_data_mask),
        .ring_inject_check_mask(ring_inject_check_mask),
        .ring_inject_tag_mask(ring_inject_tag_mask),
        .ring_inject_data_arm(ring_inject_data_arm),
        .ring_inject_tag_arm(ring_inject_tag_arm),
        .ring_counter_clear(ring_counter_clear),
        .ring_counts(ring_counts),
        .ring_inject_armed(ring_inject_armed),
        .scrub_interval(scrub_interval),
        .inject_data_mask(inject_data_mask),
        .inject_check_mask(inject_check_mask),
        .inject_tag_mask(inject_tag_mask),
        .inject_data_armed(inject_data_armed),
        .inject_tag_armed(inject_tag_armed),
        .inject_data_taken(inject_data_taken),
        .inject_tag_taken(inject_tag_taken),
        .counter_clear(counter_clear),
        .counts(counts)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

endmodule
