// Scrub write-back against a snoop release

module scrub_release (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,

    input  logic                  snp_req_valid,
    input  logic [31:0]           snp_req_addr,
    input  logic                  snp_rsp_ready,
    input  logic [3:0]            set_valid,
    input  logic [3:0]            set_releasing,
    input  logic [3:0]            set_lost_next,
    input  logic [3:0][1:0]       set_owner,
    input  logic [3:0]            pending_override,
    input  logic [3:0]            pending_match,
    input  logic [3:0]            waiting_match,
    input  logic [3:0]            first_arrived,
    input  logic [3:0]            way_hit,
    input  logic [3:0]            way_single,
    input  logic [3:0]            way_double,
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

    input  logic [15:0]           scrub_interval,
    input  logic [3:0][2:0]       scrub_free_count,
    input  logic                  scrub_candidate,
    input  logic                  scrub_filling,
    input  logic [3:0]            scrub_open_next,
    input  logic [3:0]            scrub_lost_next,
    input  logic [3:0]            scrub_pending,
    input  logic                  scrub_tag_busy,
    input  logic [3:0]            scrub_lookup_hit,
    input  logic                  scrub_insert_valid,
    input  logic [7:0]            scrub_insert_index,
    input  logic [1:0]            scrub_insert_dw,
    input  logic                  scrub_alloc_valid,
    input  logic [7:0]            scrub_alloc_index,
    input  logic [3:0][63:0]      scrub_bank_data,
    input  logic [3:0]            scrub_bank_single,
    input  logic [3:0]            scrub_bank_double,
    input  logic [3:0]            scrub_bank_mark,
    input  logic [3:0]            scrub_bank_mark_mixed,
    input  logic [3:0]            scrub_way_single,
    input  logic [3:0]            scrub_way_double
);

    // Snoop outputs
    logic                  snp_req_ready;
    logic                  snp_rsp_valid;
    logic                  snp_rsp_hit;
    logic [255:0]          snp_rsp_data;
    logic [3:0]            snp_rsp_poison;
    logic                  lookup_read;
    logic [31:0]           lookup_addr;
    logic                  lookup_sample;
    logic [3:0]            block_first;
    logic [5:0]            mark_set;
    logic [3:0]            mark_releasing;
    logic [3:0]            mark_lost;
    logic [3:0]            cancel;
    logic                  data_read;
    logic                  data_read_next;
    logic [7:0]            data_index;
    logic                  hold_enable;
    logic [7:0]            hold_index;
    logic [1:0]            hold_owner;
    logic                  release_valid;
    logic [5:0]            release_set;
    logic [3:0]            release_ways;
    logic                  slot_free;
    logic [2:0]            tag_corrected;
    logic [2:0]            tag_uncorrectable;
    logic [2:0]            data_corrected;
    logic [2:0]            data_uncorrectable;
    logic                  protocol_error;

    // Scrubber outputs
    logic [7:0]            scrub_index;
    logic                  scrub_read;
    logic                  scrub_start;
    logic [3:0]            weak_valid;
    logic [3:0][63:0]      weak_data;
    logic [3:0]            weak_poison;
    logic [3:0]            fix_ways;
    logic [3:0]            lost_ways;
    logic [3:0]            scrub_corrected;
    logic [3:0]            scrub_uncorrectable;
    logic [2:0]            scrub_tag_uncorrectable;

    // Every input of either unit is free, apart from the scrubber's slot, which the snoop pipeline offers
    snoop_pipeline u_snoop (.*);

    scrubber u_scrubber (
        .clk(clk),
        .rst_n(rst_n),
        .scrub_interval(scrub_interval),
        .slot_free(slot_free),
        .free_count(scrub_free_count),
        .scrub_index(scrub_index),
        .scrub_read(scrub_read),
        .scrub_start(scrub_start),
        .entry_candidate(scrub_candidate),
        .entry_filling(scrub_filling),
        .set_open_next(scrub_open_next),
        .set_lost_next(scrub_lost_next),
        .set_pending(scrub_pending),
        .tag_busy(scrub_tag_busy),
        .lookup_hit(scrub_lookup_hit),
        .insert_valid(scrub_insert_valid),
        .insert_index(scrub_insert_index),
        .insert_dw(scrub_insert_dw),
        .alloc_valid(scrub_alloc_valid),
        .alloc_index(scrub_alloc_index),
        .bank_data(scrub_bank_data),
        .bank_single(scrub_bank_single),
        .bank_double(scrub_bank_double),
        .bank_mark(scrub_bank_mark),
        .bank_mark_mixed(scrub_bank_mark_mixed),
        .way_single(scrub_way_single),
        .way_double(scrub_way_double),
        .weak_valid(weak_valid),
        .weak_data(weak_data),
        .weak_poison(weak_poison),
        .fix_ways(fix_ways),
        .lost_ways(lost_ways),
        .scrub_corrected(scrub_corrected),
        .scrub_uncorrectable(scrub_uncorrectable),
        .tag_uncorrectable(scrub_tag_uncorrectable)
    );

    // Start from reset
    initial assume (!rst_n);

    // A write-back never comes in a cycle in which a snoop releases an entry
    always_comb begin
        if (rst_n) begin
            assert (!(|weak_valid && release_valid));
        end
    end

endmodule
