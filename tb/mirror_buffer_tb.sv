// Mirror buffer testbench

`timescale 1ns/1ps

module mirror_buffer_tb;

  import mirror_buffer_scoreboard::*;

  localparam real RING_PERIOD_NS = 50.0;
  localparam real SETTLE_NS = 0.5;
  localparam real RESET_MIN_NS = 200.0;
  localparam real COUNTER_AGE_NS = 2100.0;
  localparam int SHORTEST_SCRUB_INTERVAL = 1;
  localparam int LONG_SCRUB_INTERVAL = 2304;
  localparam int RACE_OFFSETS = 16;
  localparam int RACE_STREAM_CYCLES = 600;
  localparam int RACE_SET = 9;
  localparam int RACE_STREAM_SET = 50;
  localparam int TAG_RACE_SET = 13;
  localparam int TAG_RACE_OFFSETS = 5;
  localparam int PENDING_WAY_SET = 24;
  localparam int PENDING_WAY_OFFSETS = 12;
  localparam int REWRITE_SET = 4;
  localparam int REWRITE_OFFSETS = 16;
  localparam int PROBE_SLOT = 20;
  localparam int STALL_SET = 52;
  localparam int STALL_CYCLES = 40;
  localparam int LOST_RACE_SET = 61;
  localparam int LOST_RACE_SLOTS = 4;
  localparam int LOST_RACE_OFFSETS = 16;
  localparam int LOST_WAY_SET = 60;
  localparam int LOST_WAY_SCRUB_CYCLES = 800;
  localparam int DROP_SET = 33;
  localparam int DROP_DW = 1;
  localparam int DROP_BEAT_SET = 2;
  localparam int DROP_STALE_SET = 8;
  localparam int DROP_OFFSETS = 12;
  localparam int DRAIN_BANK = 2;
  localparam int DRAIN_LINES = 6;
  localparam int DRAIN_STORES = 16;
  localparam int DRAIN_START = 150;
  localparam int DRAIN_SNOOP_LEAD = 12;
  localparam int DRAIN_SLOTS = 4;
  localparam int DRAIN_TRACE_CYCLES = 110;
  localparam int DRAIN_SNOOP_SET = 40;
  localparam int DRAIN_NONE = 0;
  localparam int DRAIN_MISS = 1;
  localparam int DRAIN_HIT = 2;
  localparam int ONE_BANK = 1;
  localparam int ONE_BANK_LINES = 6;
  localparam int ONE_BANK_STORES = 200;
  localparam int ONE_BANK_HIT_LINES = 136;
  localparam int ONE_BANK_WARMUP = 40;
  localparam int ONE_BANK_CYCLES = 480;
  localparam int POISON_SET = 20;
  localparam int POISON_LINES = 6;
  localparam int POISON_SCRUB_INTERVAL = 4;
  localparam real POISON_SCRUB_NS = 8000.0;
  localparam int MARK_COPY_SET = 36;
  localparam int MARK_COPIES = 3;
  localparam int AGE_SET = 40;
  localparam int AGE_OTHER_SET = 41;
  localparam int AGE_OFFSETS = 3;
  localparam int AGE_GAP = 70;
  localparam int ALL_LOST_SET = 44;
  localparam int ALL_LOST_OTHER_SET = 45;
  localparam int CANCEL_LIMIT = 20;
  localparam int CLEAN_HEAD_CYCLES = 4;
  localparam int CLEAN_LIMIT = 16;
  localparam int CLEAN_LIMIT_PER_PORT = 20;
  localparam int ARM_SET = 3;
  localparam int ARM_OFFSETS = 11;
  localparam real ARM_FIRST_NS = 20.0;
  localparam real ARM_STEP_NS = 25.0;
  localparam real ARM_RESET_NS = 400.0;
  localparam real ARM_READ_NS = 2000.0;
  localparam int TAG_BITS = 26;
  localparam int TAG_TREE_LEVELS = 5;
  localparam real TAG_PASS_NS = 30000.0;

  // Clocks and resets
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  real period_ns = 7.299;
  longint cycle = 0;
  longint ring_cycle = 0;

  // Update ports
  logic upd_req_valid [PORTS];
  logic upd_req_alloc [PORTS];
  logic [1:0] upd_req_dw [PORTS];
  logic [31:0] upd_req_addr [PORTS];
  logic [7:0] upd_req_index [PORTS];
  logic [63:0] upd_req_data [PORTS];
  wire upd_req_ready [PORTS];
  wire upd_rsp_valid [PORTS];
  wire [1:0] upd_rsp_code [PORTS];
  wire [7:0] upd_rsp_index [PORTS];

  // Snoop channel
  logic snp_req_valid = 0;
  logic [31:0] snp_req_addr = 0;
  logic snp_rsp_ready = 0;
  wire snp_req_ready;
  wire snp_rsp_valid;
  wire snp_rsp_hit;
  wire [255:0] snp_rsp_data;
  wire [3:0] snp_rsp_poison;

  // Ring and scan
  logic ring_in_valid = 0;
  logic [7:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  mirror_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .upd0_req_valid(upd_req_valid[0]),
    .upd0_req_ready(upd_req_ready[0]),
    .upd0_req_alloc(upd_req_alloc[0]),
    .upd0_req_dw(upd_req_dw[0]),
    .upd0_req_addr(upd_req_addr[0]),
    .upd0_req_index(upd_req_index[0]),
    .upd0_req_data(upd_req_data[0]),
    .upd0_rsp_valid(upd_rsp_valid[0]),
    .upd0_rsp_code(upd_rsp_code[0]),
    .upd0_rsp_index(upd_rsp_index[0]),
    .upd1_req_valid(upd_req_valid[1]),
    .upd1_req_ready(upd_req_ready[1]),
    .upd1_req_alloc(upd_req_alloc[1]),
    .upd1_req_dw(upd_req_dw[1]),
    .upd1_req_addr(upd_req_addr[1]),
    .upd1_req_index(upd_req_index[1]),
    .upd1_req_data(upd_req_data[1]),
    .upd1_rsp_valid(upd_rsp_valid[1]),
    .upd1_rsp_code(upd_rsp_code[1]),
    .upd1_rsp_index(upd_rsp_index[1]),
    .upd2_req_valid(upd_req_valid[2]),
    .upd2_req_ready(upd_req_ready[2]),
    .upd2_req_alloc(upd_req_alloc[2]),
    .upd2_req_dw(upd_req_dw[2]),
    .upd2_req_addr(upd_req_addr[2]),
    .upd2_req_index(upd_req_index[2]),
    .upd2_req_data(upd_req_data[2]),
    .upd2_rsp_valid(upd_rsp_valid[2]),
    .upd2_rsp_code(upd_rsp_code[2]),
    .upd2_rsp_index(upd_rsp_index[2]),
    .upd3_req_valid(upd_req_valid[3]),
    .upd3_req_ready(upd_req_ready[3]),
    .upd3_req_alloc(upd_req_alloc[3]),
    .upd3_req_dw(upd_req_dw[3]),
    .upd3_req_addr(upd_req_addr[3]),
    .upd3_req_index(upd_req_index[3]),
    .upd3_req_data(upd_req_data[3]),
    .upd3_rsp_valid(upd_rsp_valid[3]),
    .upd3_rsp_code(upd_rsp_code[3]),
    .upd3_rsp_index(upd_rsp_index[3]),
    .snp_req_valid(snp_req_valid),
    .snp_req_ready(snp_req_ready),
    .snp_req_addr(snp_req_addr),
    .snp_rsp_valid(snp_rsp_valid),
    .snp_rsp_ready(snp_rsp_ready),
    .snp_rsp_hit(snp_rsp_hit),
    .snp_rsp_data(snp_rsp_data),
    .snp_rsp_poison(snp_rsp_poison),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  mirror_model model = new();
  string test_name = "";
  int errors = 0;
  bit final_revision = 0;
  bit verbose = 0;
  event tick;

  beat_t port_queue [PORTS][$];
  bit port_presented [PORTS];
  bit port_paused [PORTS];
  longint port_accepted [PORTS];
  bit [31:0] snoop_queue [$];
  bit snoop_paused = 0;
  bit response_waiting = 0;
  bit response_first = 1;
  logic [255:0] response_data_held;
  logic [3:0] response_poison_held;
  logic response_hit_held;
  int rsp_ready_mode = 0;
  longint last_snoop_ready = -100;
  longint last_snoop_accept = -100;
  bit ready_logging = 0;
  longint ready_log [$];
  bit port_trace_logging = 0;
  longint port_trace_first = 0;
  bit [2 * PORTS - 1:0] port_trace [$];
  bit snoop_stream = 0;
  bit [31:0] snoop_stream_line = 0;
  longint last_response_wait = -100;
  longint snoops_accepted = 0;
  longint beats_accepted = 0;
  int latency_max = -1;
  int snoop_responses = 0;
  bit clk_in_reset = 1;
  int response_log_code [PORTS][$];
  int response_log_index [PORTS][$];

  // Core model for generated traffic and clean requests
  int owned [PORTS][$];
  int workload_mode = 0;
  int workload_alloc_percent = 40;
  int workload_owned_limit = 12;
  int workload_hit_percent = 70;
  bit clean_auto = 1;
  int clean_delay = 0;
  int clean_waiting_entry [$];
  longint clean_waiting_since [$];

  // Clean request timing
  typedef struct {
    int allocation;
    bit steady;
  } beat0_wait_t;
  beat0_wait_t beat0_waiting [$];
  int clean_open_entry [SETS];
  int clean_open_sets [$];
  longint clean_open_cycle [SETS];
  longint clean_ended [SETS];
  longint port_full_wait [PORTS];
  int cleans_checked = 0;
  int cleans_skipped = 0;
  int clean_latency_max = -1;
  int clean_latency_ports = 0;

  // Ring state
  bit ring_monitor_enabled = 1;
  longint ring_mute_until = 0;
  logic ring_in_sampled = 0;
  int ring_frames = 0;
  int counter_baseline [COUNTERS];
  bit counter_exact [COUNTERS];

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // Clock generation
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.299;
    high_ns = period_ns / 2.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Update port and snoop engine
  always @(negedge clk) begin
    model.now = cycle;
    observe_outputs();
    if (workload_mode != 0) generate_traffic();
    service_cleans();
    if (snoop_stream && snoop_queue.size() == 0) snoop_queue.push_back(snoop_stream_line);
    drive_inputs();
    #(SETTLE_NS);
    take_handshakes();
    model.check_choices(cycle);
    ->tick;
  end

  function automatic void observe_outputs();
    int clean_index [$];
    for (int p = 0; p < PORTS; p++) begin
      if (upd_rsp_valid[p] === 1'b1) begin
        if (!rst_n) fail($sformatf("port %0d response during reset", p));
        else begin
          if (upd_rsp_code[p] == CLEAN) clean_index.push_back(int'(upd_rsp_index[p]));
          model.response(p, upd_rsp_code[p], upd_rsp_index[p], cycle);
          response_log_code[p].push_back(int'(upd_rsp_code[p]));
          response_log_index[p].push_back(int'(upd_rsp_index[p]));
          if (upd_rsp_code[p] == CLEAN || verbose)
            $display("cycle %0d: port %0d response %0d entry %h", cycle, p, upd_rsp_code[p], upd_rsp_index[p]);
          if (upd_rsp_code[p] == CLEAN && clean_auto) begin
            clean_waiting_entry.push_back(int'(upd_rsp_index[p]));
            clean_waiting_since.push_back(cycle);
          end
        end
      end
    end
    if (snp_rsp_valid === 1'b1) begin
      if (!rst_n) fail("snoop response during reset");
      else if (model.outstanding.size() == 0) fail("snoop response with no snoop outstanding");
      else if (response_first) begin
        int latency = int'(cycle - model.outstanding[0].accept_cycle);
        response_first = 0;
        response_data_held = snp_rsp_data;
        response_poison_held = snp_rsp_poison;
        response_hit_held = snp_rsp_hit;
        if (last_response_wait < model.outstanding[0].accept_cycle - 8) begin
          if (latency > latency_max) latency_max = latency;
          if (latency > 8) fail($sformatf("uncontended snoop of line %h answered after %0d cycles", model.outstanding[0].addr, latency));
        end
        model.snoop_released(model.outstanding[0], cycle);
      end else if (snp_rsp_data !== response_data_held || snp_rsp_poison !== response_poison_held || snp_rsp_hit !== response_hit_held) begin
        fail("snoop response changed while waiting for snp_rsp_ready");
      end
    end
    if (final_revision) begin
      track_clean_sets();
      foreach (clean_index[k]) check_clean_cycle(clean_index[k]);
    end
  endfunction

  function automatic void drive_inputs();
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() > 0 && (!port_paused[p] || port_presented[p])) begin
        beat_t beat = port_queue[p][0];
        upd_req_valid[p] = 1;
        upd_req_alloc[p] = beat.alloc;
        upd_req_dw[p] = beat.dw;
        upd_req_addr[p] = beat.alloc && beat.dw == 0 ? beat.addr : $urandom();
        upd_req_index[p] = beat.alloc ? 8'($urandom()) : beat.index;
        upd_req_data[p] = beat.data;
        port_presented[p] = 1;
      end else begin
        upd_req_valid[p] = 0;
        upd_req_alloc[p] = 1'($urandom());
        upd_req_dw[p] = 2'($urandom());
        upd_req_addr[p] = $urandom();
        upd_req_index[p] = 8'($urandom());
        upd_req_data[p] = random64();
      end
    end
    if (snoop_queue.size() > 0 && !snoop_paused) begin
      snp_req_valid = 1;
      snp_req_addr = snoop_queue[0];
    end else begin
      snp_req_valid = 0;
      snp_req_addr = $urandom();
    end
    case (rsp_ready_mode)
      0: snp_rsp_ready = 1;
      1: snp_rsp_ready = 1'($urandom_range(0, 2) != 0);
      default: snp_rsp_ready = 0;
    endcase
  endfunction

  function automatic void take_handshakes();
    // Check the stall rule against the snoops outstanding as the cycle begins
    if (snp_req_ready === 1'b1 && model.outstanding.size() >= 3)
      fail($sformatf("snp_req_ready high with %0d snoops outstanding", model.outstanding.size()));

    // Snoop response transfer
    if (snp_rsp_valid === 1'b1 && rst_n && model.outstanding.size() > 0) begin
      if (snp_rsp_ready) begin
        check_snoop_response(model.outstanding.pop_front());
        response_first = 1;
        snoop_responses++;
      end else begin
        last_response_wait = cycle;
      end
    end

    // Snoop request
    if (snp_req_ready === 1'b1) begin
      if (!rst_n) fail("snp_req_ready high during reset");
      if (cycle - last_snoop_ready < 4) fail($sformatf("snp_req_ready high again after %0d cycles", cycle - last_snoop_ready));
      last_snoop_ready = cycle;
      if (ready_logging) ready_log.push_back(cycle);
      if (snp_req_valid) begin
        if (verbose) $display("cycle %0d: snoop of line %h accepted", cycle, snp_req_addr);
        void'(model.snoop_accepted(snp_req_addr, cycle));
        void'(snoop_queue.pop_front());
        snoops_accepted++;
        last_snoop_accept = cycle;
      end
    end

    // Update beats
    for (int p = 0; p < PORTS; p++) begin
      if (upd_req_ready[p] === 1'b1 && !rst_n) fail($sformatf("port %0d ready during reset", p));
      if (upd_req_valid[p] && upd_req_ready[p] === 1'b1) begin
        beat_t beat = port_queue[p].pop_front();
        if (verbose) $display("cycle %0d: port %0d accepted %s dw %0d", cycle, p, beat.alloc ? "allocation beat" : "store", beat.dw);
        model.beat_accepted(p, beat, cycle);
        if (final_revision && beat.alloc && beat.dw == 0) beat0_waiting.push_back('{beat.allocation, set_full_quiet(beat.addr[5:0])});
        port_presented[p] = 0;
        port_accepted[p] = cycle;
        beats_accepted++;
      end
    end

    // Sample ready in the low bits and accepted beats in the high bits
    if (port_trace_logging) begin
      bit [2 * PORTS - 1:0] sample;
      for (int p = 0; p < PORTS; p++) begin
        sample[p] = upd_req_ready[p] === 1'b1;
        sample[PORTS + p] = upd_req_valid[p] && upd_req_ready[p] === 1'b1;
      end
      if (port_trace.size() == 0) port_trace_first = cycle;
      port_trace.push_back(sample);
    end
  endfunction

  function automatic void check_snoop_response(expect_t expected);
    string where = $sformatf("snoop of line %h accepted in cycle %0d", expected.addr, expected.accept_cycle);
    if (!expected.checked) return;
    if (snp_rsp_hit !== expected.hit) begin
      fail($sformatf("%s: hit %b, expected %b", where, snp_rsp_hit, expected.hit));
      return;
    end
    if (snp_rsp_poison !== expected.poison)
      fail($sformatf("%s: poison %b, expected %b", where, snp_rsp_poison, expected.poison));
    for (int dw = 0; dw < 4; dw++) begin
      logic [63:0] seen = snp_rsp_data[64 * dw +: 64];
      logic [63:0] wanted = expected.data[64 * dw +: 64];
      if (!expected.poison[dw] || expected.zero_data)
        if (seen !== wanted) fail($sformatf("%s: doubleword %0d is %h, expected %h", where, dw, seen, wanted));
    end
  endfunction

  // Clean requests answered by the owner
  function automatic void service_cleans();
    int keep_entry [$];
    longint keep_since [$];
    for (int i = 0; i < clean_waiting_entry.size(); i++) begin
      int e = clean_waiting_entry[i];
      int p = model.owner[e];
      bit busy = 0;
      if (!model.held[e] || model.releasing[e]) continue;
      if (cycle - clean_waiting_since[i] < clean_delay) busy = 1;

      // Drop stores to the line that the port has not accepted, since they count as not performed
      for (int k = port_queue[p].size() - 1; k >= 0; k--) begin
        if (!port_queue[p][k].alloc && port_queue[p][k].index == e) begin
          if (k == 0 && port_presented[p]) busy = 1;
          else if (!busy) port_queue[p].delete(k);
        end
      end
      if (busy) begin
        keep_entry.push_back(e);
        keep_since.push_back(clean_waiting_since[i]);
      end else begin
        forget_line(p, e);
        snoop_queue.push_back(model.line[e]);
      end
    end
    clean_waiting_entry = keep_entry;
    clean_waiting_since = keep_since;
  endfunction

  // A way counts as taken here from its ALLOCATED response and as releasing from the snoop's
  // acceptance, so a set that looks full and quiet here is also full and quiet inside the block
  function automatic bit set_full_quiet(int set);
    for (int way = 0; way < WAYS; way++)
      if (!model.held[set * 4 + way] || model.releasing[set * 4 + way]) return 0;
    return 1;
  endfunction

  function automatic void track_clean_sets();
    // Drop answered allocations, and note a set that has not stayed full and quiet since beat 0
    for (int k = beat0_waiting.size() - 1; k >= 0; k--) begin
      int id = beat0_waiting[k].allocation;
      if (model.allocations[id].state != WAITING) beat0_waiting.delete(k);
      else if (beat0_waiting[k].steady && !set_full_quiet(model.allocations[id].addr[5:0])) beat0_waiting[k].steady = 0;
    end

    // Note every port whose beat 0 may wait on a full set
    foreach (beat0_waiting[k]) begin
      int set = model.allocations[beat0_waiting[k].allocation].addr[5:0];
      int load = 0;
      for (int way = 0; way < WAYS; way++) load += model.held[set * 4 + way];
      foreach (beat0_waiting[j]) if (model.allocations[beat0_waiting[j].allocation].addr[5:0] == set) load++;
      if (load > WAYS) port_full_wait[model.allocations[beat0_waiting[k].allocation].port] = cycle;
    end

    // Close clean requests whose way was released or marked lost
    for (int k = clean_open_sets.size() - 1; k >= 0; k--) begin
      int set = clean_open_sets[k];
      int e = clean_open_entry[set];
      if (model.released_at[e] >= clean_open_cycle[set]) begin
        clean_ended[set] = model.released_at[e];
      end else if (model.lost_counted[e]) begin
        // The model marks the way lost at the snoop's acceptance, and the block decides in cycle 3
        clean_ended[set] = cycle + 3;
      end else continue;
      clean_open_entry[set] = -1;
      clean_open_sets.delete(k);
    end
  endfunction

  // Hold a CLEAN to 16 cycles after beat 0 finds its set full, plus 20 for each other waiting port.
  // Beat 0 reaches the head of an idle port a few cycles after its acceptance. The check runs only
  // where that acceptance is the latest start, because the cycles in which the block fills a set or
  // ends a clean request are known here only as upper bounds.
  function automatic void check_clean_cycle(int index);
    int set = index[7:2];
    int cause = -1;
    int others = 0;
    int latency, limit;
    longint start;
    bit known = clean_open_entry[set] < 0;

    // Take the earliest beat 0 still waiting on the set
    foreach (beat0_waiting[k]) begin
      int id = beat0_waiting[k].allocation;
      if (model.allocations[id].addr[5:0] != set) continue;
      if (cause < 0 || model.allocations[id].beat0_cycle < start) begin
        cause = id;
        start = model.allocations[id].beat0_cycle;
        known = clean_open_entry[set] < 0 && beat0_waiting[k].steady && start >= clean_ended[set];
      end
    end
    if (clean_open_entry[set] < 0) clean_open_sets.push_back(set);
    clean_open_entry[set] = index;
    clean_open_cycle[set] = cycle;
    if (cause < 0) known = 0;
    if (!known) begin
      cleans_skipped++;
      return;
    end

    // Count the other ports that waited on a full set since the start
    for (int p = 0; p < PORTS; p++)
      if (p != model.allocations[cause].port && port_full_wait[p] >= start) others++;
    latency = int'(cycle - start);
    limit = CLEAN_HEAD_CYCLES + CLEAN_LIMIT + CLEAN_LIMIT_PER_PORT * others;
    cleans_checked++;
    if (latency > clean_latency_max) begin
      clean_latency_max = latency;
      clean_latency_ports = others;
    end
    if (latency > limit)
      fail($sformatf("CLEAN for entry %h left %0d cycles after beat 0 of line %h on port %0d, with %s waiting, limit %0d",
                     8'(index), latency, model.allocations[cause].addr, model.allocations[cause].port, other_ports(others), limit));
  endfunction

  function automatic string other_ports(int count);
    if (count == 1) return "1 other port";
    return $sformatf("%0d other ports", count);
  endfunction

  function automatic void clear_clean_sets();
    for (int set = 0; set < SETS; set++) begin
      clean_open_entry[set] = -1;
      clean_open_cycle[set] = cycle;
      clean_ended[set] = cycle;
    end
    for (int p = 0; p < PORTS; p++) port_full_wait[p] = -1;
    beat0_waiting.delete();
    clean_open_sets.delete();
  endfunction

  function automatic void forget_line(int p, int e);
    for (int k = owned[p].size() - 1; k >= 0; k--)
      if (model.allocations[owned[p][k]].state == GRANTED && model.allocations[owned[p][k]].index == e) owned[p].delete(k);
  endfunction

  // Generated traffic: allocations and stores under the ordering contract
  function automatic bit [31:0] free_line(bit avoid_full);
    for (int attempt = 0; attempt < 200; attempt++) begin
      bit [31:0] addr = $urandom();
      if (model.line_busy(addr) || model.set_has_bad_tag(addr[5:0])) continue;
      if (avoid_full && model.set_load(addr[5:0]) >= 3) continue;
      return addr;
    end
    return 32'hFFFF_FFC0;
  endfunction

  function automatic bit line_queued(int p, int id);
    for (int k = 0; k < port_queue[p].size(); k++) begin
      if (port_queue[p][k].alloc && port_queue[p][k].allocation == id) return 1;
      if (!port_queue[p][k].alloc && model.allocations[id].state == GRANTED && port_queue[p][k].index == model.allocations[id].index) return 1;
    end
    return 0;
  endfunction

  function automatic void queue_allocation(int p, bit [31:0] addr, output int id);
    bit [3:0][63:0] values;
    for (int dw = 0; dw < 4; dw++) values[dw] = random64();
    id = model.new_allocation(p, addr, values);
    for (int dw = 0; dw < 4; dw++) port_queue[p].push_back('{1'b1, 2'(dw), addr, 8'd0, values[dw], id});
  endfunction

  function automatic void queue_store(int p, int id, int dw, bit [63:0] value);
    port_queue[p].push_back('{1'b0, 2'(dw), 32'd0, model.allocations[id].index, value, id});
  endfunction

  function automatic int granted_line(int p, bit unqueued);
    int candidates [$];
    foreach (owned[p][k]) begin
      int id = owned[p][k];
      if (model.allocations[id].state == GRANTED && (!unqueued || !line_queued(p, id))) candidates.push_back(k);
    end
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  function automatic void generate_traffic();
    for (int p = 0; p < PORTS; p++) begin
      bit store_only = workload_mode == 2;
      if (workload_mode == 2 && p == 3) continue;
      if (workload_mode == 3 && p != 3) continue;
      while (port_queue[p].size() < 3) begin
        int pick = granted_line(p, 0);
        bit allocate = !store_only && (pick < 0 || (owned[p].size() < workload_owned_limit && $urandom_range(1, 100) <= workload_alloc_percent));
        if (allocate) begin
          int id;
          queue_allocation(p, free_line(1), id);
          owned[p].push_back(id);
        end else if (pick >= 0) begin
          int dw = store_only ? 0 : $urandom_range(0, 3);
          queue_store(p, owned[p][pick], dw, random64());
        end else break;
      end
    end
    if (snoop_queue.size() == 0 && clean_waiting_entry.size() == 0) begin
      bit [31:0] addr = free_line(0);
      if ($urandom_range(1, 100) <= workload_hit_percent) begin
        int p = $urandom_range(0, PORTS - 1);
        int pick;
        if (workload_mode == 2) p = 3;
        pick = granted_line(p, 1);
        if (pick >= 0) begin
          addr = model.allocations[owned[p][pick]].addr;
          owned[p].delete(pick);
        end
      end
      snoop_queue.push_back(addr);
    end
  endfunction

  // Bench waits
  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_quiet(int limit = 2000);
    int waited = 0;
    while (waited < limit) begin
      bit busy = snoop_queue.size() > 0 || model.outstanding.size() > 0 || clean_waiting_entry.size() > 0;
      for (int p = 0; p < PORTS; p++) if (port_queue[p].size() > 0) busy = 1;
      foreach (model.allocations[i]) if (model.allocations[i].state == WAITING) busy = 1;
      if (!busy) break;
      @(tick);
      waited++;
    end
    if (waited >= limit) fail("bench traffic did not complete");
    cycles(12);
  endtask

  task automatic wait_allocation(int id, int limit = 200);
    int waited = 0;
    while (model.allocations[id].state == WAITING && waited < limit) begin
      @(tick);
      waited++;
    end
    if (model.allocations[id].state == WAITING) fail($sformatf("allocation of line %h on port %0d got no response", model.allocations[id].addr, model.allocations[id].port));
  endtask

  task automatic wait_port_empty(int p, int limit = 200);
    int waited = 0;
    while (port_queue[p].size() > 0 && waited < limit) begin
      @(tick);
      waited++;
    end
    if (port_queue[p].size() > 0) fail($sformatf("port %0d did not accept its beats", p));
  endtask

  // Without contention ALLOCATED must come within four cycles of beat 0
  task automatic allocate(int p, bit [31:0] addr, output int id);
    bit contended = model.set_load(addr[5:0]) >= WAYS || snoop_queue.size() > 0 || model.outstanding.size() > 0;
    for (int other = 0; other < PORTS; other++) if (port_queue[other].size() > 0) contended = 1;
    queue_allocation(p, addr, id);
    wait_allocation(id);
    if (!contended && model.allocations[id].state == GRANTED
        && model.allocations[id].response_cycle - model.allocations[id].beat0_cycle > 4)
      fail($sformatf("uncontended allocation answered %0d cycles after beat 0",
                     model.allocations[id].response_cycle - model.allocations[id].beat0_cycle));
  endtask

  task automatic snoop(bit [31:0] addr);
    snoop_queue.push_back(addr);
    wait_quiet();
  endtask

  function automatic bit [31:0] line_in_set(int set);
    bit [31:0] addr;
    do begin
      addr = {$urandom(), 6'(set)};
      addr[5:0] = 6'(set);
    end while (model.line_busy(addr));
    return addr;
  endfunction

  // Drop every request of the bench, as the cores do when the block is reset
  function automatic void forget_traffic();
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      port_presented[p] = 0;
      owned[p].delete();
    end
    snoop_queue.delete();
    model.outstanding.delete();
    clean_waiting_entry.delete();
    clean_waiting_since.delete();
    response_first = 1;
    model.reset();
    clear_clean_sets();
  endfunction

  // Ring access
  always @(posedge ring_clk) ring_in_sampled <= ring_in_valid;

  always @(negedge ring_clk) begin
    if (ring_monitor_enabled && ring_cycle > ring_mute_until) begin
      if (!ring_rst_n && ring_out_valid === 1'b1) fail("ring_out_valid high during ring reset");
      else if (ring_rst_n && ring_out_valid !== ring_in_sampled) fail("ring byte valid not passed with one cycle of delay");
    end
  end

  task automatic ring_frame(input bit [7:0] frame_in [6], input int length, output bit [7:0] frame_out [6], output int received);
    received = 0;
    for (int i = 0; i <= length; i++) begin
      @(negedge ring_clk);
      if (i > 0 && ring_out_valid === 1'b1) begin
        frame_out[i - 1] = ring_out_data;
        received++;
      end
      if (i < length) begin
        ring_in_valid = 1;
        ring_in_data = frame_in[i];
      end else begin
        ring_in_valid = 0;
        ring_in_data = 8'($urandom());
      end
    end
    ring_frames++;
  endtask

  task automatic ring_access(bit write, bit [7:0] addr, bit [31:0] value, output bit [31:0] result, input bit [3:0] node = NODE, input bit done = 0);
    bit [7:0] frame_in [6];
    bit [7:0] frame_out [6];
    int received;
    bit served = node == NODE && !done;
    frame_in[0] = {write, done, 2'b00, node};
    frame_in[1] = addr;
    for (int i = 0; i < 4; i++) frame_in[2 + i] = value[8 * i +: 8];
    ring_frame(frame_in, 6, frame_out, received);
    result = {frame_out[5], frame_out[4], frame_out[3], frame_out[2]};
    if (received != 6) begin
      fail($sformatf("ring frame to address %h came back with %0d bytes", addr, received));
      return;
    end
    if (frame_out[0] !== (served ? frame_in[0] | 8'h40 : frame_in[0]))
      fail($sformatf("ring header %h for address %h, sent %h", frame_out[0], addr, frame_in[0]));
    if (frame_out[1] !== frame_in[1]) fail($sformatf("ring address byte changed from %h to %h", frame_in[1], frame_out[1]));
    if ((write || !served) && result !== value) fail($sformatf("ring data of a passed or written frame changed from %h to %h", value, result));
  endtask

  task automatic ring_write(bit [7:0] addr, bit [31:0] value);
    bit [31:0] unused;
    ring_access(1, addr, value, unused);
  endtask

  task automatic ring_read(bit [7:0] addr, output bit [31:0] value);
    ring_access(0, addr, 32'($urandom()), value);
  endtask

  task automatic expect_register(bit [7:0] addr, bit [31:0] wanted);
    bit [31:0] value;
    ring_read(addr, value);
    if (value !== wanted) fail($sformatf("register %h reads %h, expected %h", addr, value, wanted));
  endtask

  // Counters against the model's expected increments
  task automatic read_counters(output int values [COUNTERS]);
    for (int k = 0; k < COUNTERS; k++) begin
      bit [31:0] value;
      ring_read(REG_COUNTER_BASE + 8'(4 * k), value);
      values[k] = int'(value);
    end
  endtask

  task automatic counters_baseline();
    #(COUNTER_AGE_NS);
    read_counters(counter_baseline);
    for (int k = 0; k < COUNTERS; k++) begin
      model.expected_counts[k] = 0;
      counter_exact[k] = 1;
    end
  endtask

  task automatic check_counters(string label);
    int values [COUNTERS];
    #(COUNTER_AGE_NS);
    read_counters(values);
    for (int k = 0; k < COUNTERS; k++) begin
      int seen = values[k] - counter_baseline[k];
      if (counter_exact[k] && seen != model.expected_counts[k])
        fail($sformatf("%s: counter %0d rose by %0d, expected %0d", label, k, seen, model.expected_counts[k]));
    end
    $display("counters after %s: %p", label, values);
  endtask

  // Clear the counters one at a time, each clear leaving the others alone
  task automatic clear_each_counter(string label, bit [COUNTERS-1:0] required);
    int start_values [COUNTERS];
    int cleared_values [COUNTERS];
    #(COUNTER_AGE_NS);
    read_counters(start_values);
    for (int k = 0; k < COUNTERS; k++)
      if (required[k] && start_values[k] == 0) fail($sformatf("%s: counter %0d never counted, so its clear goes untested", label, k));
    for (int k = 0; k < COUNTERS; k++) begin
      if (start_values[k] == 0) continue;
      ring_write(REG_COUNTER_BASE + 8'(4 * k), $urandom());
      #(COUNTER_AGE_NS);
      read_counters(cleared_values);
      for (int other = 0; other < COUNTERS; other++) begin
        int wanted = other <= k ? 0 : start_values[other];
        if (cleared_values[other] != wanted)
          fail($sformatf("%s: cleared_values clearing counter %0d, counter %0d reads %0d, expected %0d", label, k, other, cleared_values[other], wanted));
      end
    end
    $display("counters cleared one at a time after %s: %p", label, start_values);
    for (int k = 0; k < COUNTERS; k++) begin
      counter_baseline[k] = 0;
      model.expected_counts[k] = 0;
    end
  endtask

  function automatic int counter_rise(int values [COUNTERS], int k);
    return values[k] - counter_baseline[k];
  endfunction

  // Injection through the ring
  task automatic wait_injection_state(bit [1:0] wanted);
    bit [31:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_read(REG_INJECT_CONTROL, value);
      if (value[1:0] == wanted) return;
    end
    fail($sformatf("INJECT_CONTROL stays %b, expected %b", value[1:0], wanted));
  endtask

  task automatic arm_data_injection(bit [63:0] data_mask, bit [15:0] check_mask);
    ring_write(REG_INJECT_DATA_LO, data_mask[31:0]);
    ring_write(REG_INJECT_DATA_HI, data_mask[63:32]);
    ring_write(REG_INJECT_CHECK, {16'd0, check_mask});
    ring_write(REG_INJECT_CONTROL, 32'd1);
    wait_injection_state(2'b01);
  endtask

  task automatic arm_tag_injection(bit [31:0] mask);
    ring_write(REG_INJECT_TAG, mask);
    ring_write(REG_INJECT_CONTROL, 32'd2);
    wait_injection_state(2'b10);
  endtask

  // Store one doubleword with the armed data injection applied to it
  task automatic store_injected(int p, int id, int dw, bit [63:0] data_mask, bit [15:0] check_mask);
    arm_data_injection(data_mask, check_mask);
    queue_store(p, id, dw, random64());
    wait_port_empty(p);
    cycles(10);
    model.inject_data(model.allocations[id].index, dw, data_mask, check_mask);
    wait_injection_state(2'b00);
  endtask

  task automatic allocate_injected(int p, bit [31:0] addr, bit [31:0] mask, output int id);
    arm_tag_injection(mask);
    allocate(p, addr, id);
    wait_quiet();
    model.inject_tag(model.allocations[id].index, mask);
    wait_injection_state(2'b00);
  endtask

  // Resets
  task automatic reset_ring_domain(real length_ns);
    #(RING_PERIOD_NS / 3.0);
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
    ring_mute_until = ring_cycle + 3;
  endtask

  task automatic read_revision();
    bit [31:0] id;
    ring_read(REG_ID, id);
    if (id !== ID_BASE && id !== ID_FINAL) fail($sformatf("ID reads %h", id));
    final_revision = id === ID_FINAL;
    model.final_revision = final_revision;
    $display("revision: %s (ID %h)", final_revision ? "final" : "base", id);
  endtask

  // Snoop every line the cores still own, so that the scoreboard checks its contents
  task automatic snoop_all_owned();
    for (int p = 0; p < PORTS; p++) begin
      while (owned[p].size() > 0) begin
        int id = owned[p].pop_front();
        if (model.allocations[id].state == GRANTED) snoop_queue.push_back(model.allocations[id].addr);
      end
    end
    wait_quiet(5000);
  endtask

  // Sustained load with the scrubber at its shortest interval
  task automatic measure(int mode, int length, output int beats_rate, output int snoops_rate);
    longint beats_start;
    longint snoops_start;
    workload_mode = mode;
    cycles(200);
    beats_start = beats_accepted;
    snoops_start = snoops_accepted;
    cycles(length);
    beats_rate = int'((beats_accepted - beats_start) * 1000 / length);
    snoops_rate = int'((snoops_accepted - snoops_start) * 1000 / length);
  endtask

  task automatic test_workload();
    longint start = cycle;
    int mixed_beats, mixed_snoops, field_beats, field_snoops;
    counters_baseline();
    ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);

    $display("workload: mixed allocations and stores on four ports, a snoop every four cycles");
    measure(1, 3000, mixed_beats, mixed_snoops);
    $display("workload: mixed phase %0d update beats and %0d snoops per kcycle", mixed_beats, mixed_snoops);

    $display("workload: three cores storing to doubleword 0 of their lines");
    measure(2, 2000, field_beats, field_snoops);
    $display("workload: one-field phase %0d update beats and %0d snoops per kcycle", field_beats, field_snoops);

    workload_mode = 0;
    wait_quiet(5000);
    $display("workload: snooping every line still held");
    snoop_all_owned();
    check_counters("workload");
    $display("FIGURE update_beats_per_kcycle %0d", mixed_beats < field_beats ? mixed_beats : field_beats);
    $display("FIGURE snoops_per_kcycle %0d", mixed_snoops < field_snoops ? mixed_snoops : field_snoops);
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  // Keep ports 0, 2 and 3 busy with allocations in sets 40 to 63
  function automatic void load_other_ports(int beats);
    for (int p = 0; p < PORTS; p++) begin
      if (p == 1) continue;
      for (int n = 0; n < beats / 4; n++) begin
        int id;
        bit [31:0] addr;
        do addr = line_in_set($urandom_range(40, 63)); while (model.set_load(addr[5:0]) >= 3);
        queue_allocation(p, addr, id);
        owned[p].push_back(id);
      end
    end
  endfunction

  // Owners by index parity, so that the eight entries one index bit away from an entry belong to other ports
  function automatic int parity_owner(int e, int round);
    return ($countones(e) % 2 + 2 * (e / 128) + round) % PORTS;
  endfunction

  // Fill every entry for its parity owner, then store to each from its owner and from an owner of a neighbour
  task automatic owner_round(int round);
    int ids [ENTRIES];
    for (int e = 0; e < ENTRIES; e++)
      if (model.held[e]) snoop_queue.push_back(model.line[e]);
    wait_quiet(5000);
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++)
        queue_allocation(parity_owner(set * WAYS + way, round), line_in_set(set), ids[set * WAYS + way]);
      wait_quiet(5000);
    end
    for (int e = 0; e < ENTRIES; e++)
      if (model.allocations[ids[e]].index != e) fail($sformatf("owner round %0d: entry %h went to line %h", round, model.allocations[ids[e]].index, model.allocations[ids[e]].addr));
    for (int e = 0; e < ENTRIES; e++) begin
      queue_store(parity_owner(e, round), ids[e], $urandom_range(0, 3), random64());
      port_queue[parity_owner(e ^ (1 << (e % 8)), round)].push_back('{1'b0, 2'($urandom_range(0, 3)), 32'd0, 8'(e), random64(), -1});
    end
    wait_quiet(5000);
    for (int e = 0; e < ENTRIES; e++) snoop_queue.push_back(model.allocations[ids[e]].addr);
    wait_quiet(5000);
  endtask

  // Three hits wait with snp_rsp_ready low, one each in the response register, the line register and
  // cycle 6, and a fourth snoop waits behind them. Each line gets stores just ahead of its snoop, so the
  // three responses differ and a line register overwritten while it holds gives the wrong data.
  task automatic stalled_responses_case();
    int ids [3];
    longint snoops_earlier;
    int responses_earlier;

    // Allocate three lines and queue a store to every doubleword of each
    for (int k = 0; k < 3; k++) allocate(k, line_in_set(STALL_SET + k), ids[k]);
    wait_quiet();
    for (int k = 0; k < 3; k++)
      for (int dw = 0; dw < 4; dw++) queue_store(k, ids[k], dw, random64());
    for (int k = 0; k < 3; k++) wait_port_empty(k);

    // Stall the response channel and present the three snoops and a fourth
    rsp_ready_mode = 2;
    snoops_earlier = snoops_accepted;
    responses_earlier = snoop_responses;
    for (int k = 0; k < 3; k++) snoop_queue.push_back(model.allocations[ids[k]].addr);
    snoop_queue.push_back(line_in_set(STALL_SET + 3));
    while (snoops_accepted < snoops_earlier + 3) @(tick);
    $display("ordering: three snoops accepted by cycle %0d, response channel stalled", cycle);
    cycles(STALL_CYCLES);
    if (snoops_accepted != snoops_earlier + 3)
      fail($sformatf("stalled channel: %0d snoops accepted, expected 3 until a response leaves", snoops_accepted - snoops_earlier));
    if (snoop_responses != responses_earlier)
      fail("stalled channel: a response transferred with snp_rsp_ready low");

    // Release the channel and expect four responses in request order
    rsp_ready_mode = 0;
    wait_quiet();
    if (snoop_responses != responses_earlier + 4)
      fail($sformatf("stalled channel: %0d responses after the release, expected 4", snoop_responses - responses_earlier));
  endtask

  // Reset the clk domain, allocate the given lines and run one store stream to one bank from ports 0 to 2,
  // tracing the update ports from a fixed cycle after the reset. A snoop of the given kind is presented in
  // the given slot of the stream, and its acceptance is returned as a cycle of the trace.
  task automatic drain_window(int kind, int slot, bit [31:0] lines [PORTS][DRAIN_LINES], bit [31:0] miss_line,
                              output bit [2 * PORTS - 1:0] trace [$], output int accept_offset);
    int ids [PORTS][DRAIN_LINES];
    longint start;
    longint snoops_earlier;

    // Reset the clk domain and count from its release
    reset_clk_domain_start();
    #(RESET_MIN_NS);
    rst_n = 1;
    @(tick);
    start = cycle + DRAIN_START;

    // Allocate the stream's lines on ports 0 to 2 and the line to hit on port 3
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < (p < 3 ? DRAIN_LINES : 1); n++) begin
        queue_allocation(p, lines[p][n], ids[p][n]);
        owned[p].push_back(ids[p][n]);
      end
    end
    wait_quiet();
    if (cycle >= start) fail($sformatf("drain window: allocations still busy %0d cycles after the reset", DRAIN_START));
    while (cycle < start) @(tick);

    // Queue every store at once, one doubleword of each line, all in one bank
    for (int n = 0; n < DRAIN_STORES; n++) begin
      for (int p = 0; p < 3; p++) begin
        bit [31:0] line = lines[p][n % DRAIN_LINES];
        queue_store(p, ids[p][n % DRAIN_LINES], bank_of(line[5:0], 0) ^ DRAIN_BANK, random64());
      end
    end
    port_trace.delete();
    port_trace_logging = 1;

    // Present the snoop in its slot
    accept_offset = -1;
    if (kind != DRAIN_NONE) begin
      while (cycle < start + DRAIN_SNOOP_LEAD + 4 * slot) @(tick);
      snoops_earlier = snoops_accepted;
      snoop_queue.push_back(kind == DRAIN_HIT ? lines[3][0] : miss_line);
      while (snoops_accepted == snoops_earlier) @(tick);
      accept_offset = int'(last_snoop_accept - port_trace_first);
      if (kind == DRAIN_HIT) owned[3].delete();
    end

    // Stop the trace well after the stream and let the snoop finish
    while (cycle < start + DRAIN_TRACE_CYCLES) @(tick);
    port_trace_logging = 0;
    trace = port_trace;
    for (int p = 0; p < 3; p++)
      if (port_queue[p].size() > 0) fail($sformatf("drain window: port %0d still holds %0d stores at the end of the trace", p, port_queue[p].size()));
    wait_quiet();
  endtask

  // Return the first cycle in which two traces differ, or -1 when they agree
  function automatic int trace_difference(bit [2 * PORTS - 1:0] first [$], bit [2 * PORTS - 1:0] second [$]);
    for (int k = 0; k < first.size() && k < second.size(); k++)
      if (first[k] != second[k]) return k;
    if (first.size() != second.size()) return first.size() < second.size() ? first.size() : second.size();
    return -1;
  endfunction

  function automatic int count_accepted(bit [2 * PORTS - 1:0] trace [$]);
    int beats = 0;
    foreach (trace[k]) beats += $countones(trace[k][2 * PORTS - 1:PORTS]);
    return beats;
  endfunction

  // A snoop that matches no way reads no data, so the ports must see the trace of the same window without a
  // snoop. The stream puts every store in one bank, so the ports wait on that bank's group, and a drain cycle
  // lost while the group holds an entry delays a grant and every later ready. A hit of a line without updates
  // loses that cycle, and it must change the trace in some slot, which shows that the window sees it.
  task automatic drain_after_miss_case();
    bit [31:0] lines [PORTS][DRAIN_LINES];
    bit [31:0] miss_line;
    bit [2 * PORTS - 1:0] quiet_trace [$];
    bit [2 * PORTS - 1:0] trace [$];
    int quiet_offset, miss_offset, hit_offset;
    int difference, miss_difference, hit_difference;
    int changed_slots = 0;

    // Pick the lines once, so that every window allocates the same entries
    for (int p = 0; p < 3; p++)
      for (int n = 0; n < DRAIN_LINES; n++) lines[p][n] = line_in_set(p * DRAIN_LINES + n);
    lines[3][0] = line_in_set(DRAIN_SNOOP_SET);
    do miss_line = line_in_set(DRAIN_SNOOP_SET); while (miss_line == lines[3][0]);

    // Check that the window repeats from the reset
    drain_window(DRAIN_NONE, 0, lines, miss_line, quiet_trace, quiet_offset);
    drain_window(DRAIN_NONE, 0, lines, miss_line, trace, quiet_offset);
    difference = trace_difference(quiet_trace, trace);
    if (difference >= 0)
      fail($sformatf("two drain windows without a snoop differ in cycle %0d of the trace, so the window does not repeat", difference));
    else
      $display("ordering: the window without a snoop repeats, %0d beats in %0d cycles", count_accepted(quiet_trace), quiet_trace.size());

    for (int slot = 0; slot < DRAIN_SLOTS; slot++) begin
      drain_window(DRAIN_MISS, slot, lines, miss_line, trace, miss_offset);
      if (miss_offset < 0 || miss_offset + 4 >= quiet_trace.size()) begin
        fail($sformatf("drain slot %0d: snoop accepted in cycle %0d, outside the trace", slot, miss_offset));
        continue;
      end

      // Expect a port held back in the snoop's cycle 4, so that the bank's group is loaded there
      if (&quiet_trace[miss_offset + 4][PORTS - 1:0])
        fail($sformatf("drain slot %0d: every port ready in cycle 4 of the snoop, so the stream does not load the group there", slot));
      miss_difference = trace_difference(quiet_trace, trace);
      if (miss_difference >= 0)
        fail($sformatf("drain slot %0d: a snoop that misses, accepted in cycle %0d, changed the update ports in cycle %0d (ready %b, accepted %b; without the snoop %b, %b)",
                       slot, miss_offset, miss_difference, trace[miss_difference][PORTS - 1:0], trace[miss_difference][2 * PORTS - 1:PORTS],
                       quiet_trace[miss_difference][PORTS - 1:0], quiet_trace[miss_difference][2 * PORTS - 1:PORTS]));

      // Hit a line with no updates in the same slot
      drain_window(DRAIN_HIT, slot, lines, miss_line, trace, hit_offset);
      if (hit_offset != miss_offset)
        fail($sformatf("drain slot %0d: the hit was accepted in cycle %0d and the miss in cycle %0d", slot, hit_offset, miss_offset));
      hit_difference = trace_difference(quiet_trace, trace);
      if (hit_difference >= 0) changed_slots++;
      $display("ordering: drain slot %0d, snoop accepted in cycle %0d, the miss %s, the hit %s", slot, miss_offset,
               miss_difference < 0 ? "leaves the ports as without a snoop" : $sformatf("changes them from cycle %0d", miss_difference),
               hit_difference < 0 ? "leaves them too" : $sformatf("changes them from cycle %0d", hit_difference));
    end
    if (changed_slots == 0)
      fail("no hit changed the update ports in any drain slot, so the windows cannot see a lost drain cycle");
    snoop_all_owned();
  endtask

  // Run the one-bank stream of ports 0 to 2 for a warm-up and a counted window, with or without a hit of
  // another line in every snoop slot, and hold the window to three beats every four cycles
  task automatic one_bank_window(bit snooping, int stream_ids [3][ONE_BANK_LINES], ref int hit_ids [$]);
    longint beats_start, snoops_start;
    int beats, snoops, beats_rate;
    string load = "without snoops";

    // Queue every store at once, one doubleword of each line, all in one bank
    for (int n = 0; n < ONE_BANK_STORES; n++) begin
      for (int p = 0; p < 3; p++) begin
        int id = stream_ids[p][n % ONE_BANK_LINES];
        queue_store(p, id, bank_of(model.allocations[id].addr[5:0], 0) ^ ONE_BANK, random64());
      end
    end

    // Keep a snoop waiting while the channel takes one, and count from the end of the warm-up
    for (int k = 0; k < ONE_BANK_WARMUP + ONE_BANK_CYCLES; k++) begin
      if (k == ONE_BANK_WARMUP) begin
        beats_start = beats_accepted;
        snoops_start = snoops_accepted;
      end
      if (snooping && snoop_queue.size() == 0) begin
        if (hit_ids.size() == 0) fail("one-bank stream: no line left to snoop");
        else snoop_queue.push_back(model.allocations[hit_ids.pop_front()].addr);
      end
      @(tick);
    end
    beats = int'(beats_accepted - beats_start);
    snoops = int'(snoops_accepted - snoops_start);
    beats_rate = beats * 1000 / ONE_BANK_CYCLES;

    // Stop the stream, keeping a beat that is already presented
    for (int p = 0; p < 3; p++) begin
      if (port_queue[p].size() == 0) fail($sformatf("one-bank stream: port %0d ran out of stores in the window", p));
      while (port_queue[p].size() > (port_presented[p] ? 1 : 0)) void'(port_queue[p].pop_back());
    end
    wait_quiet();

    if (snooping) load = "with a hit every four cycles";
    $display("ordering: one-bank stream %s, %0d beats and %0d snoops in %0d cycles, %0d beats per kcycle",
             load, beats, snoops, ONE_BANK_CYCLES, beats_rate);
    if (snooping && snoops * 4 < ONE_BANK_CYCLES - 4)
      fail($sformatf("one-bank stream: %0d snoops in %0d cycles, so the channel did not carry one every four cycles", snoops, ONE_BANK_CYCLES));
    if (beats * 4 < 3 * ONE_BANK_CYCLES)
      fail($sformatf("one-bank stream %s: %0d beats in %0d cycles (%0d per kcycle), below three every four cycles",
                     load, beats, ONE_BANK_CYCLES, beats_rate));
  endtask

  // Ports 0 to 2 store into one bank, the worst stream for the drain, with the scrubber stopped
  task automatic one_bank_stream();
    int stream_ids [3][ONE_BANK_LINES];
    int hit_ids [$];

    ring_write(REG_SCRUB_INTERVAL, 0);

    // Allocate six lines per stream port in sets 0 to 17, and the lines to hit three to a set above them
    for (int p = 0; p < 3; p++) begin
      for (int n = 0; n < ONE_BANK_LINES; n++) begin
        queue_allocation(p, line_in_set(p * ONE_BANK_LINES + n), stream_ids[p][n]);
        owned[p].push_back(stream_ids[p][n]);
      end
    end
    for (int n = 0; n < ONE_BANK_HIT_LINES; n++) begin
      int id;
      queue_allocation(n % PORTS, line_in_set(3 * ONE_BANK_LINES + n / 3), id);
      hit_ids.push_back(id);
    end
    wait_quiet(5000);

    one_bank_window(0, stream_ids, hit_ids);
    one_bank_window(1, stream_ids, hit_ids);

    // Snoop the lines left over, so that the scoreboard checks them
    foreach (hit_ids[k]) owned[model.allocations[hit_ids[k]].port].push_back(hit_ids[k]);
    snoop_all_owned();
  endtask

  task automatic test_ordering();
    int id, other;
    counters_baseline();

    // Back-to-back snoops of one entry, with an allocation into the set between them
    $display("ordering: back-to-back snoops of one entry");
    for (int offset = 0; offset < 10; offset++) begin
      int set = 1 + offset;
      bit [31:0] x = line_in_set(set);
      allocate(0, x, id);
      queue_store(0, id, offset % 4, random64());
      wait_port_empty(0);
      snoop_queue.push_back(x);
      snoop_queue.push_back(x);
      cycles(offset);
      queue_allocation(3, line_in_set(set), other);
      owned[3].push_back(other);
      wait_quiet();
    end
    snoop_all_owned();

    // Snoop of a line whose allocation is still in flight
    $display("ordering: snoop right after the last allocation beat, ports loaded");
    for (int offset = 1; offset <= 8; offset++) begin
      bit [31:0] y = line_in_set(11 + offset);
      load_other_ports(8);
      queue_allocation(1, y, id);
      wait_port_empty(1, 400);
      cycles(offset - 1);
      snoop_queue.push_back(y);
      wait_quiet();
      snoop_all_owned();
    end

    // Stores still in a port or the arbiter stage when the snoop arrives, then reuse by another core
    $display("ordering: stores in flight at the snoop, entry reused by another core");
    for (int offset = 1; offset <= 10; offset++) begin
      int set = 20 + offset;
      bit [31:0] x = line_in_set(set);
      allocate(1, x, id);
      wait_quiet();
      load_other_ports(12);
      cycles(2);
      queue_store(1, id, 0, random64());
      queue_store(1, id, 1, random64());
      queue_store(1, id, 0, random64());
      wait_port_empty(1, 400);
      cycles(offset - 1);
      snoop_queue.push_back(x);
      cycles(8);
      queue_allocation(2, line_in_set(set), other);
      owned[2].push_back(other);
      wait_quiet();
      snoop_all_owned();
    end

    // Two or three stores to one doubleword wait in the port at the snoop, and the newest must win
    $display("ordering: stores to one doubleword in flight at the snoop");
    for (int offset = 1; offset <= 8; offset++) begin
      int set = 20 + offset;
      bit [31:0] x = line_in_set(set);
      allocate(1, x, id);
      wait_quiet();
      load_other_ports(12);
      cycles(2);
      for (int k = 0; k < 2 + offset % 2; k++) queue_store(1, id, 2, random64());
      wait_port_empty(1, 400);
      cycles(offset % 4);
      snoop_queue.push_back(x);
      wait_quiet();
      snoop_all_owned();
    end

    // Stores accepted in cycles 1 to 3 of the snoop still wait in the skid buffer at its cycle-4 compare
    $display("ordering: stores to one doubleword accepted just after the snoop");
    for (int offset = 0; offset < 4; offset++) begin
      int set = 30 + offset;
      bit [31:0] x = line_in_set(set);
      longint snoops_earlier;
      allocate(1, x, id);
      wait_quiet();
      load_other_ports(12);
      cycles(2);
      snoops_earlier = snoops_accepted;
      snoop_queue.push_back(x);
      while (snoops_accepted == snoops_earlier) @(tick);
      cycles(offset % 2);
      for (int k = 0; k < 2 + offset / 2; k++) queue_store(1, id, 3, random64());
      wait_quiet();
      snoop_all_owned();
    end

    // Allocation into the set during a lookup of another line
    $display("ordering: allocation into the set during a lookup");
    for (int offset = 0; offset < 10; offset++) begin
      int set = 40 + offset % 20;
      bit [31:0] x = line_in_set(set);
      allocate(0, x, id);
      wait_quiet();
      snoop_queue.push_back(x);
      cycles(offset);
      queue_allocation(3, line_in_set(set), other);
      wait_allocation(other);
      wait_quiet();
      snoop_queue.push_back(model.allocations[other].addr);
      snoop_queue.push_back(x);
      wait_quiet();
    end

    // Stale store after release and reallocation to another core
    $display("ordering: stale stores after release");
    for (int trial = 0; trial < 4; trial++) begin
      int set = 2 + trial;
      bit [31:0] x = line_in_set(set);
      bit [7:0] entry;
      allocate(1, x, id);
      entry = model.allocations[id].index;
      snoop(x);
      if (trial % 2 == 0) begin
        allocate(2, line_in_set(set), other);
        if (model.allocations[other].index != entry) fail($sformatf("reallocation took entry %h, expected %h", model.allocations[other].index, entry));
      end
      queue_store(1, id, trial, random64());
      wait_quiet();
      if (trial % 2 == 0) snoop(model.allocations[other].addr);
    end

    $display("ordering: three hits with merged stores held %0d cycles on a stalled response channel", STALL_CYCLES);
    stalled_responses_case();

    // Each port owns every entry once, with no neighbour of its own, and meets the stores of a neighbour's owner
    $display("ordering: stores by owner and by a neighbour's owner, every entry held, four owner rounds");
    for (int round = 0; round < PORTS; round++) owner_round(round);
    check_counters("ordering");

    $display("ordering: snoops in a one-bank store stream, a miss against no snoop and a hit, %0d slots after a clk reset each", DRAIN_SLOTS);
    drain_after_miss_case();

    $display("ordering: ports 0 to 2 store into one bank for %0d cycles, without snoops and with a hit every four cycles", ONE_BANK_CYCLES);
    one_bank_stream();
  endtask

  // Injected errors in data, check bits, poison marks and tags
  task automatic data_case(string label, int set, int dw, bit [63:0] data_mask, bit [15:0] check_mask);
    int id;
    bit [31:0] addr = line_in_set(set);
    $display("ecc: %s", label);
    allocate(set % PORTS, addr, id);
    wait_quiet();
    store_injected(set % PORTS, id, dw, data_mask, check_mask);
    snoop(addr);
    check_counters(label);
  endtask

  // Inject one mask into every doubleword of a line, so that each of the four banks stores it once
  task automatic every_bank_case(string label, int set, bit [63:0] data_mask, bit [15:0] check_mask);
    int id;
    bit [31:0] addr = line_in_set(set);
    $display("ecc: %s in every bank", label);
    allocate(set % PORTS, addr, id);
    wait_quiet();
    for (int dw = 0; dw < 4; dw++) store_injected(set % PORTS, id, dw, data_mask, check_mask);
    snoop(addr);
    check_counters($sformatf("%s in every bank", label));
  endtask

  task automatic test_ecc();
    int id, good, lost_id;
    bit [31:0] addr;
    bit [7:0] lost_entry;
    counters_baseline();
    data_case("single data bit", 1, 0, 64'h20, 16'h0);
    data_case("single data bit 63", 2, 3, 64'h8000_0000_0000_0000, 16'h0);
    data_case("single check bit", 3, 1, 64'h0, 16'h0008);
    data_case("one poison mark copy", 4, 2, 64'h0, 16'h0200);
    data_case("two poison mark copies", 5, 1, 64'h0, 16'h0500);
    data_case("two data bits", 6, 0, 64'h3, 16'h0);
    data_case("data and check bit", 7, 3, 64'h80, 16'h0004);
    data_case("two check bits", 8, 2, 64'h0, 16'h0081);
    data_case("unused check word bits", 9, 0, 64'h0, 16'hF800);

    // Single and paired mark copies
    // No other case takes sets 0 or 15 ahead of the tree round's reset. Both sets fold to 0, which puts
    // each doubleword in the bank of the same number.
    data_case("poison mark copy at bit 8", 0, 0, 64'h0, 16'h0100);
    data_case("poison mark copy at bit 9", 0, 1, 64'h0, 16'h0200);
    data_case("poison mark copy at bit 10", 0, 2, 64'h0, 16'h0400);
    data_case("poison mark copies at bits 8 and 9", 15, 1, 64'h0, 16'h0300);
    data_case("poison mark copies at bits 8 and 10", 15, 2, 64'h0, 16'h0500);
    data_case("poison mark copies at bits 9 and 10", 15, 3, 64'h0, 16'h0600);

    $display("ecc: poisoned doubleword replaced by a later store");
    addr = line_in_set(10);
    allocate(2, addr, id);
    wait_quiet();
    store_injected(2, id, 1, 64'h0000_0100_0000_0001, 16'h0);
    queue_store(2, id, 1, random64());
    wait_quiet();
    snoop(addr);
    check_counters("replaced poison");

    $display("ecc: single tag bit and single tag check bit");
    allocate_injected(1, line_in_set(11), 32'h0000_0008, id);
    snoop(model.allocations[id].addr);
    allocate_injected(3, line_in_set(12), 32'h1000_0000, id);
    snoop(model.allocations[id].addr);
    check_counters("single tag errors");

    $display("ecc: double tag error marks the way lost");
    allocate_injected(0, line_in_set(13), 32'h0200_0001, lost_id);
    lost_entry = model.allocations[lost_id].index;
    allocate(2, line_in_set(13), good);
    if (model.allocations[good].index == lost_entry) fail("allocation reused a lost way");
    snoop(model.allocations[lost_id].addr);
    snoop(line_in_set(13));
    snoop(model.allocations[good].addr);
    queue_store(0, lost_id, 2, random64());
    wait_quiet();
    allocate_injected(3, line_in_set(14), 32'h8400_0000, id);
    snoop(line_in_set(14));
    snoop(model.allocations[id].addr);
    check_counters("lost ways");

    $display("ecc: counter clear");
    ring_write(REG_COUNTER_BASE + 8'(4 * DATA_CORRECTED), 32'd0);
    counter_baseline[DATA_CORRECTED] = 0;
    model.expected_counts[DATA_CORRECTED] = 0;
    check_counters("clear");

    // Each way has its own decoder, so every tag and check bit is tried in every way
    $display("ecc: single tag errors at every bit of every way");
    for (int set = 16; set < 48; set++) begin
      int ids [4];
      for (int way = 0; way < WAYS; way++) begin
        allocate_injected(way, line_in_set(set), 32'h1 << ((set + 8 * way) % 32), ids[way]);
        if (model.allocations[ids[way]].index != 8'({6'(set), 2'(way)}))
          fail($sformatf("set %0d: tag case %0d took entry %h", set, way, model.allocations[ids[way]].index));
      end
      for (int way = 0; way < WAYS; way++) snoop(model.allocations[ids[(way + set) % WAYS]].addr);
    end
    check_counters("single tag errors in every way");

    $display("ecc: double tag error in every way");
    for (int way = 0; way < WAYS; way++) begin
      int ids [4];
      int set = 48 + way;
      bit [31:0] masks [4] = '{32'h0000_0041, 32'h0200_0800, 32'h0C00_0000, 32'h8000_2000};
      for (int other = 0; other < WAYS; other++) begin
        if (other == way) allocate_injected(other, line_in_set(set), masks[way], ids[other]);
        else allocate(other, line_in_set(set), ids[other]);
      end
      wait_quiet();
      snoop(model.allocations[ids[way]].addr);
      snoop(line_in_set(set));
      for (int other = 0; other < WAYS; other++)
        if (other != way) snoop(model.allocations[ids[other]].addr);
    end
    check_counters("double tag errors in every way");

    // An injection goes to the first doubleword written, which is the older of two waiting in one bank
    $display("ecc: injection takes the oldest doubleword of a bank");
    for (int trial = 0; trial < 24; trial++) begin
      int bank = trial % 4;
      int offset = trial / 4;
      int first, second, other;
      int first_dw, second_dw;
      bit [31:0] first_line = line_in_set(52 + bank);
      bit [31:0] second_line = line_in_set(56 + bank);
      bit [31:0] other_line = line_in_set(60 + bank);
      longint snoops_earlier;
      first_dw = bank ^ (first_line[1:0] ^ first_line[3:2] ^ first_line[5:4]);
      second_dw = bank ^ (second_line[1:0] ^ second_line[3:2] ^ second_line[5:4]);
      allocate(0, first_line, first);
      allocate(0, second_line, second);
      allocate(1, other_line, other);
      wait_quiet();
      arm_data_injection(64'h0000_0000_0101_0000, 16'h0);

      // Stall the drain with a snoop data read while the two stores arrive
      snoops_earlier = snoops_accepted;
      snoop_queue.push_back(other_line);
      while (snoops_accepted == snoops_earlier) @(tick);
      cycles(offset);
      queue_store(0, first, first_dw, random64());
      queue_store(0, second, second_dw, random64());
      wait_quiet();
      model.inject_data(model.allocations[first].index, first_dw, 64'h0000_0000_0101_0000, 16'h0);
      wait_injection_state(2'b00);
      snoop(second_line);
      snoop(first_line);
    end
    check_counters("injection order");

    data_case("single data bit ahead of the clears", 52, 1, 64'h4000, 16'h0);
    clear_each_counter("ecc", 7'b000_1111);

    // Four ways with one-bit tag errors count four for every lookup of their set
    $display("ecc: TAG_CORRECTED stops at 0xFFFF");
    begin
      int ids [4];
      longint snoops_earlier = snoops_accepted;
      longint last;
      for (int way = 0; way < WAYS; way++) allocate_injected(way, line_in_set(44), 32'h1 << (7 * way), ids[way]);
      counter_exact[TAG_CORRECTED] = 0;
      snoop_stream_line = line_in_set(44);
      snoop_stream = 1;
      while (snoops_accepted < snoops_earlier + 16400) @(tick);
      stop_snoop_stream(last);
      wait_quiet();
      #(COUNTER_AGE_NS);
      expect_register(REG_COUNTER_BASE + 8'(4 * TAG_CORRECTED), 32'h0000_FFFF);
      snoop(line_in_set(44));
      #(COUNTER_AGE_NS);
      expect_register(REG_COUNTER_BASE + 8'(4 * TAG_CORRECTED), 32'h0000_FFFF);
      ring_write(REG_COUNTER_BASE + 8'(4 * TAG_CORRECTED), 32'd0);
      #(COUNTER_AGE_NS);
      expect_register(REG_COUNTER_BASE + 8'(4 * TAG_CORRECTED), 32'd0);
      snoop(line_in_set(44));
      #(COUNTER_AGE_NS);
      expect_register(REG_COUNTER_BASE + 8'(4 * TAG_CORRECTED), 32'd4);
      for (int way = 0; way < WAYS; way++) snoop(model.allocations[ids[way]].addr);
      check_counters("tag counter saturation");
    end

    $display("ecc: double tag errors split at every node of the match tree, in every way");
    tag_tree_case();

    // Repeat the single and paired mark copies in every bank
    // The majority is separate logic in each bank. The tree round leaves sets 0 to 24 with every way
    // lost, so these lines take sets 25 to 30.
    every_bank_case("poison mark copy at bit 8", 25, 64'h0, 16'h0100);
    every_bank_case("poison mark copy at bit 9", 26, 64'h0, 16'h0200);
    every_bank_case("poison mark copy at bit 10", 27, 64'h0, 16'h0400);
    every_bank_case("poison mark copies at bits 8 and 9", 28, 64'h0, 16'h0300);
    every_bank_case("poison mark copies at bits 8 and 10", 29, 64'h0, 16'h0500);
    every_bank_case("poison mark copies at bits 9 and 10", 30, 64'h0, 16'h0600);
  endtask

  // The snoop's match counts the differing tag bits in a binary tree, so a node that fails to count one bit
  // under each child takes such a pair for a one-bit difference and hits the way. Every node with tag bits
  // under both children gets that pair in every way, and the line's own snoop must find the way lost. Each
  // set ends with four lost ways, so the round starts from a reset and takes a set of its own for each node.
  task automatic tag_tree_case();
    int set = 0;
    reset_clk_domain_start();
    #(RESET_MIN_NS);
    rst_n = 1;
    cycles(20);
    counters_baseline();

    // Pair the lowest bit under each child of the node
    for (int level = 1; level <= TAG_TREE_LEVELS; level++) begin
      int half = 1 << (level - 1);
      for (int low = 0; low + half < TAG_BITS; low += 2 * half) begin
        bit [31:0] mask = (32'h1 << low) | (32'h1 << (low + half));
        for (int way = 0; way < WAYS; way++) begin
          int id;
          allocate_injected((set + way) % PORTS, line_in_set(set), mask, id);
          if (model.allocations[id].index != 8'({6'(set), 2'(way)}))
            fail($sformatf("tree node of tag bits %0d and %0d: allocation took entry %h, expected way %0d of set %0d",
                           low, low + half, model.allocations[id].index, way, set));
          snoop(model.allocations[id].addr);
        end
        set++;
      end
    end
    $display("ecc: %0d tree nodes tried in %0d ways", set, WAYS);
    check_counters("double tag errors at every node of the match tree");
  endtask

  // A snoop matches ahead of the tag correction, so a wrong corrected tag shows only once the scrubber has
  // rewritten it with fresh check bits, when the way no longer matches its own line. Every tag bit of every
  // way carries a one-bit error, four ways to a set, and the scrubber runs until it has counted them all.
  task automatic every_tag_bit_rewrite();
    int ids [TAG_BITS][WAYS];
    int start_values [COUNTERS];
    int values [COUNTERS];
    int corrected = 0;
    real started;

    // Allocate four ways in each of the first 26 sets, each way with its own bit
    for (int set = 0; set < TAG_BITS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        allocate_injected((set + way) % PORTS, line_in_set(set), 32'h1 << ((set + 7 * way) % TAG_BITS), ids[set][way]);
        if (model.allocations[ids[set][way]].index != 8'({6'(set), 2'(way)}))
          fail($sformatf("tag bit %0d: allocation took entry %h, expected way %0d of set %0d",
                         (set + 7 * way) % TAG_BITS, model.allocations[ids[set][way]].index, way, set));
      end
    end
    #(COUNTER_AGE_NS);
    read_counters(start_values);

    // Run the scrubber at its shortest interval until every tag is counted
    ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
    started = $realtime;
    while (corrected < TAG_BITS * WAYS && $realtime < started + TAG_PASS_NS) begin
      bit [31:0] value;
      ring_read(REG_COUNTER_BASE + 8'(4 * SCRUB_CORRECTED), value);
      corrected = int'(value) - start_values[SCRUB_CORRECTED];
    end
    ring_write(REG_SCRUB_INTERVAL, 0);
    $display("scrub: %0d tag corrections counted %0.0f ns after the interval was written", corrected, $realtime - started);

    // Snoop every line, expecting a hit with no tag count
    for (int set = 0; set < TAG_BITS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        model.tag_single[model.allocations[ids[set][way]].index] = 0;
        snoop_queue.push_back(model.allocations[ids[set][way]].addr);
      end
    end
    wait_quiet(5000);
    #(COUNTER_AGE_NS);
    read_counters(values);
    $display("scrub: %0d rewritten tags raised SCRUB_CORRECTED by %0d, TAG_CORRECTED by %0d and TAG_UNCORRECTABLE by %0d",
             TAG_BITS * WAYS, values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED],
             values[TAG_CORRECTED] - start_values[TAG_CORRECTED], values[TAG_UNCORRECTABLE] - start_values[TAG_UNCORRECTABLE]);
    for (int k = 0; k < COUNTERS; k++) begin
      int wanted = k == SCRUB_CORRECTED ? TAG_BITS * WAYS : 0;
      if (values[k] - start_values[k] != wanted)
        fail($sformatf("tag rewrite of every bit: counter %0d rose by %0d, expected %0d", k, values[k] - start_values[k], wanted));
    end
    model.expected_counts[SCRUB_CORRECTED] += TAG_BITS * WAYS;
  endtask

  // Stop the snoop stream and return the cycle in which its last snoop was accepted
  task automatic stop_snoop_stream(output longint last_accept);
    snoop_stream = 0;
    while (snoop_queue.size() > 0) @(tick);
    last_accept = last_snoop_accept;
  endtask

  // One store meets the scrub read that follows a snoop stream, the only valid entry being its own.
  // While snoops arrive every four cycles the scrubber gets no slot and waits at the entry, so the read
  // comes a fixed number of cycles after the last snoop, whatever the ring's phase.
  task automatic scrub_race_trial(bit calibrate, int offset, inout real settled, output int scrub_count, output int data_count);
    int p = offset % PORTS;
    int dw = (offset / PORTS + offset) % 4;
    bit [63:0] mask = 64'h1 << ((7 * offset + 29 * int'(calibrate)) % 64);
    bit [31:0] addr = line_in_set(RACE_SET);
    bit [31:0] value;
    longint start = cycle;
    longint last;
    int id;
    snoop_stream = 1;
    allocate(p, addr, id);
    wait_port_empty(p);
    cycles(10);

    // Calibration stores carry the injection, race stores meet an error already in the row
    if (calibrate) arm_data_injection(mask, 16'h0);
    else store_injected(p, id, dw, mask, 16'h0);

    // Read the counters as the previous trial left them
    if ($realtime < settled + COUNTER_AGE_NS) #(settled + COUNTER_AGE_NS - $realtime);
    ring_read(REG_COUNTER_BASE + 8'(4 * SCRUB_CORRECTED), value);
    scrub_count = int'(value);
    ring_read(REG_COUNTER_BASE + 8'(4 * DATA_CORRECTED), value);
    data_count = int'(value);

    while (cycle < start + RACE_STREAM_CYCLES) @(tick);
    stop_snoop_stream(last);
    while (cycle < last + offset) @(tick);
    queue_store(p, id, dw, random64());
    wait_port_empty(p);
    cycles(30);
    if (calibrate) begin
      model.inject_data(model.allocations[id].index, dw, mask, 16'h0);
      wait_injection_state(2'b00);
    end
    snoop(addr);
    settled = $realtime;
  endtask

  // A way with a one-bit tag error waits for its scrub read behind a snoop stream, like the store race.
  // A snoop of its line then meets the read, and an allocation into the set is accepted eight cycles after
  // that snoop, so that its choice falls in cycle 9, the first in which the released way is free.
  task automatic tag_race_trial(int offset, inout real settled, output int scrub_count, output int tag_count, output bit retaken,
                                output int accept_offset, output bit phase_kept);
    int p = offset % PORTS;
    bit [31:0] value;
    longint start = cycle;
    longint last;
    longint snoops_earlier;
    int id, other;
    snoop_stream = 1;
    arm_tag_injection(32'h1 << (5 * offset % 26));
    allocate(p, line_in_set(TAG_RACE_SET), id);
    wait_port_empty(p);
    cycles(10);
    model.inject_tag(model.allocations[id].index, 32'h1 << (5 * offset % 26));
    wait_injection_state(2'b00);
    if (model.allocations[id].index != 8'({6'(TAG_RACE_SET), 2'd0}))
      fail($sformatf("tag race offset %0d: allocation took entry %h, expected way 0", offset, model.allocations[id].index));

    // Read the counters as the previous trial left them
    if ($realtime < settled + COUNTER_AGE_NS) #(settled + COUNTER_AGE_NS - $realtime);
    ring_read(REG_COUNTER_BASE + 8'(4 * SCRUB_CORRECTED), value);
    scrub_count = int'(value);
    ring_read(REG_COUNTER_BASE + 8'(4 * TAG_CORRECTED), value);
    tag_count = int'(value);

    // Present the snoop after the stream's last one, skipping offset acceptance slots
    while (cycle < start + RACE_STREAM_CYCLES) @(tick);
    stop_snoop_stream(last);
    ready_log.delete();
    ready_logging = 1;
    while (cycle < last + 4 * offset - 3) @(tick);
    snoops_earlier = snoops_accepted;
    snoop_queue.push_back(model.allocations[id].addr);
    while (snoops_accepted == snoops_earlier) @(tick);
    ready_logging = 0;
    accept_offset = int'(last_snoop_accept - last);

    // Expect snp_req_ready in every fourth cycle after the stream, also in the slots that no snoop takes
    phase_kept = ready_log.size() == offset;
    foreach (ready_log[k]) if (ready_log[k] != last + 4 * (k + 1)) phase_kept = 0;
    cycles(7 - int'(cycle - last_snoop_accept));
    queue_allocation((p + 1) % PORTS, line_in_set(TAG_RACE_SET), other);
    wait_allocation(other);
    retaken = model.allocations[other].index == model.allocations[id].index;
    wait_quiet();
    cycles(30);
    snoop(model.allocations[other].addr);
    settled = $realtime;
  endtask

  // Allocate a line and store one doubleword with the given injection into it
  task automatic poisoned_line(int set, bit [63:0] data_mask, bit [15:0] check_mask, output int id);
    allocate(set % PORTS, line_in_set(set), id);
    wait_quiet();
    store_injected(set % PORTS, id, set % 4, data_mask, check_mask);
  endtask

  // Six doublewords carry a poison mark that reads set: two or three mark copies, alone or with a one-bit
  // code-word error. The scrubber must leave them alone and count none of them. A seventh line with a
  // plain one-bit error is scrubbed in the same window, which shows that the walk passed the others.
  task automatic poisoned_scrub_case();
    bit [63:0] data_masks [POISON_LINES] = '{64'h0, 64'h0, 64'h0, 64'h0, 64'h0000_0000_0000_0400, 64'h0};
    bit [15:0] check_masks [POISON_LINES] = '{16'h0300, 16'h0500, 16'h0600, 16'h0700, 16'h0300, 16'h0510};
    int ids [POISON_LINES];
    int control;
    int values [COUNTERS];
    int scrubbed, marked;

    // Start from an empty block, so that no other entry is scrubbed
    ring_write(REG_SCRUB_INTERVAL, 0);
    reset_clk_domain_start();
    #(RESET_MIN_NS);
    rst_n = 1;
    cycles(20);
    counters_baseline();

    $display("scrub: poisoned doublewords snooped with the scrubber stopped");
    for (int k = 0; k < POISON_LINES; k++) begin
      poisoned_line(POISON_SET + k, data_masks[k], check_masks[k], ids[k]);
      snoop(model.allocations[ids[k]].addr);
    end
    check_counters("poisoned doublewords without the scrubber");

    $display("scrub: poisoned doublewords and a one-bit control error, SCRUB_INTERVAL %0d for %0.0f ns",
             POISON_SCRUB_INTERVAL, POISON_SCRUB_NS);
    for (int k = 0; k < POISON_LINES; k++) poisoned_line(POISON_SET + POISON_LINES + k, data_masks[k], check_masks[k], ids[k]);
    poisoned_line(POISON_SET + 2 * POISON_LINES, 64'h0000_0000_0002_0000, 16'h0, control);
    counters_baseline();
    ring_write(REG_SCRUB_INTERVAL, POISON_SCRUB_INTERVAL);
    #(POISON_SCRUB_NS);
    ring_write(REG_SCRUB_INTERVAL, 0);
    #(COUNTER_AGE_NS);
    read_counters(values);
    scrubbed = counter_rise(values, SCRUB_CORRECTED);
    marked = counter_rise(values, SCRUB_UNCORRECTABLE);
    $display("scrub: SCRUB_CORRECTED +%0d (the control's one-bit error counts 1), SCRUB_UNCORRECTABLE +%0d", scrubbed, marked);
    if (scrubbed != 1)
      fail($sformatf("scrubber counted %0d corrections with six poisoned doublewords and one one-bit error held, expected 1 for the one-bit error alone",
                     scrubbed));
    if (marked != 0)
      fail($sformatf("scrubber marked %0d doublewords poisoned whose poison mark already read set, expected 0", marked));

    // Expect the control corrected in place and every poisoned doubleword still poisoned
    model.single[model.allocations[control].index][(POISON_SET + 2 * POISON_LINES) % 4] = 0;
    model.expected_counts[SCRUB_CORRECTED]++;
    for (int k = 0; k < POISON_LINES; k++) snoop(model.allocations[ids[k]].addr);
    snoop(model.allocations[control].addr);
    check_counters("poisoned doublewords after the scrubber");
  endtask

  // Run the scrubber for one window and return the rise of its two counters
  task automatic scrub_window(output int scrubbed, output int marked);
    int start_values [COUNTERS];
    int values [COUNTERS];
    #(COUNTER_AGE_NS);
    read_counters(start_values);
    ring_write(REG_SCRUB_INTERVAL, POISON_SCRUB_INTERVAL);
    #(POISON_SCRUB_NS);
    ring_write(REG_SCRUB_INTERVAL, 0);
    #(COUNTER_AGE_NS);
    read_counters(values);
    scrubbed = values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED];
    marked = values[SCRUB_UNCORRECTABLE] - start_values[SCRUB_UNCORRECTABLE];
  endtask

  // A lone mark copy on a clean doubleword leaves the majority clear. The scrubber must count it, write it
  // back with fresh check bits and a clear mark, and then find nothing more to correct. Each copy is set in
  // every doubleword of its own line, so every bank sees it.
  task automatic mark_copy_scrub_case();
    bit [15:0] check_masks [MARK_COPIES] = '{16'h0100, 16'h0200, 16'h0400};
    int ids [MARK_COPIES];
    int control;
    int scrubbed, marked;

    for (int e = 0; e < ENTRIES; e++)
      if (model.held[e]) fail($sformatf("entry %h still held before the mark copy case", e));
    counters_baseline();

    // Set one copy in every doubleword of each line
    $display("scrub: one poison mark copy set in all four doublewords of %0d lines", MARK_COPIES);
    for (int k = 0; k < MARK_COPIES; k++) begin
      int set = MARK_COPY_SET + k;
      allocate(set % PORTS, line_in_set(set), ids[k]);
      wait_quiet();
      for (int dw = 0; dw < 4; dw++) store_injected(set % PORTS, ids[k], dw, 64'h0, check_masks[k]);
    end

    // Run the first window
    $display("scrub: lone mark copies, SCRUB_INTERVAL %0d for %0.0f ns", POISON_SCRUB_INTERVAL, POISON_SCRUB_NS);
    scrub_window(scrubbed, marked);
    $display("scrub: SCRUB_CORRECTED +%0d, SCRUB_UNCORRECTABLE +%0d", scrubbed, marked);
    if (scrubbed != 4 * MARK_COPIES)
      fail($sformatf("scrubber corrected %0d doublewords with one mark copy set, expected %0d", scrubbed, 4 * MARK_COPIES));
    if (marked != 0)
      fail($sformatf("scrubber marked %0d doublewords poisoned whose mark majority read clear, expected 0", marked));

    // Run a second window with a one-bit control error, which shows that the walk passed the lines again
    poisoned_line(MARK_COPY_SET + MARK_COPIES, 64'h0000_0040_0000_0000, 16'h0, control);
    $display("scrub: the same lines and a one-bit control error, SCRUB_INTERVAL %0d for %0.0f ns",
             POISON_SCRUB_INTERVAL, POISON_SCRUB_NS);
    scrub_window(scrubbed, marked);
    $display("scrub: SCRUB_CORRECTED +%0d (the control counts 1), SCRUB_UNCORRECTABLE +%0d", scrubbed, marked);
    if (scrubbed != 1)
      fail($sformatf("second scrub window counted %0d corrections, expected 1 for the control alone", scrubbed));
    if (marked != 0)
      fail($sformatf("second scrub window marked %0d doublewords poisoned, expected 0", marked));

    // Expect every line clean, with nothing left for a snoop to count
    model.single[model.allocations[control].index][(MARK_COPY_SET + MARK_COPIES) % 4] = 0;
    model.expected_counts[SCRUB_CORRECTED] += 4 * MARK_COPIES + 1;
    for (int k = 0; k < MARK_COPIES; k++) snoop(model.allocations[ids[k]].addr);
    snoop(model.allocations[control].addr);
    check_counters("lone mark copies after the scrubber");
  endtask

  // Scrubber racing stores and allocations while single-bit errors are pending
  task automatic test_scrub();
    int id, other;
    int values [COUNTERS];
    bit [31:0] addr;
    counters_baseline();
    counter_exact[DATA_CORRECTED] = 0;
    counter_exact[SCRUB_CORRECTED] = 0;
    counter_exact[TAG_CORRECTED] = 0;
    ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);

    $display("scrub: a pending single-bit error is corrected in place");
    addr = line_in_set(3);
    allocate(1, addr, id);
    wait_quiet();
    store_injected(1, id, 2, 64'h0400_0000, 16'h0);
    cycles(600);
    model.single[model.allocations[id].index][2] = 0;
    snoop(addr);
    #(COUNTER_AGE_NS);
    read_counters(values);
    if (counter_rise(values, SCRUB_CORRECTED) != 1) fail($sformatf("scrubber corrected %0d doublewords, expected 1", counter_rise(values, SCRUB_CORRECTED)));
    if (counter_rise(values, DATA_CORRECTED) != 0) fail("snoop had to correct a doubleword the scrubber should have fixed");

    $display("scrub: store racing the write-back of a corrected doubleword");
    for (int offset = 0; offset < 16; offset++) begin
      addr = line_in_set(16 + offset);
      allocate(offset % PORTS, addr, id);
      wait_quiet();
      store_injected(offset % PORTS, id, 0, 64'h1 << offset, 16'h0);
      cycles(offset);
      queue_store(offset % PORTS, id, 0, random64());
      cycles($urandom_range(5, 30));
      snoop(addr);
    end

    $display("scrub: reallocation over a row holding a stale error");
    for (int offset = 0; offset < 12; offset++) begin
      int set = 40 + offset;
      addr = line_in_set(set);
      allocate(2, addr, id);
      wait_quiet();
      store_injected(2, id, offset % 4, 64'h1 << (offset + 7), 16'h0);
      snoop(addr);
      addr = line_in_set(set);
      allocate(3, addr, other);
      cycles(offset);
      queue_store(3, other, (offset + 1) % 4, random64());
      cycles($urandom_range(2, 20));
      snoop(addr);
    end

    $display("scrub: corrected tag racing allocations and stores");
    for (int offset = 0; offset < 6; offset++) begin
      int set = 56 + offset;
      allocate_injected(0, line_in_set(set), 32'h1 << (offset * 5), id);
      cycles(offset * 3);
      allocate(1, line_in_set(set), other);
      queue_store(0, id, 1, random64());
      queue_store(1, other, 2, random64());
      cycles($urandom_range(10, 60));
      snoop(model.allocations[id].addr);
      snoop(model.allocations[other].addr);
    end

    $display("scrub: uncorrectable doubleword gets the poison mark");
    addr = line_in_set(62);
    allocate(0, addr, id);
    wait_quiet();
    store_injected(0, id, 1, 64'h0000_0000_0001_0001, 16'h0);
    cycles(600);
    #(COUNTER_AGE_NS);
    read_counters(values);
    if (counter_rise(values, SCRUB_UNCORRECTABLE) != 1) fail($sformatf("scrub marked %0d doublewords poisoned, expected 1", counter_rise(values, SCRUB_UNCORRECTABLE)));
    snoop(addr);
    model.expected_counts[SCRUB_UNCORRECTABLE] = 1;
    check_counters("scrub");
    ring_write(REG_SCRUB_INTERVAL, 0);

    // Leave a correctable error in the row and keep the next allocation of the entry open over it
    for (int p = 0; p < PORTS; p++) begin
      bit [3:0][63:0] line_values;
      int stale;
      int start_values [COUNTERS];
      $display("scrub: an allocation still filling on port %0d is passed over", p);
      addr = line_in_set(4 + p);
      allocate(p, addr, stale);
      wait_quiet();
      store_injected(p, stale, 2, 64'h0010_0000 << p, 16'h0);
      snoop(addr);
      addr = line_in_set(4 + p);
      for (int dw = 0; dw < 4; dw++) line_values[dw] = random64();
      id = model.new_allocation(p, addr, line_values);
      port_queue[p].push_back('{1'b1, 2'd0, addr, 8'd0, line_values[0], id});
      wait_allocation(id);
      if (model.allocations[id].index != model.allocations[stale].index)
        fail($sformatf("allocation over the stale row took entry %h, expected %h", model.allocations[id].index, model.allocations[stale].index));
      #(COUNTER_AGE_NS);
      read_counters(start_values);
      ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
      cycles(800);
      ring_write(REG_SCRUB_INTERVAL, 0);
      for (int dw = 1; dw < 4; dw++) port_queue[p].push_back('{1'b1, 2'(dw), addr, 8'd0, line_values[dw], id});
      wait_quiet();
      snoop(addr);
      #(COUNTER_AGE_NS);
      read_counters(values);
      if (values[SCRUB_CORRECTED] != start_values[SCRUB_CORRECTED] || values[SCRUB_UNCORRECTABLE] != start_values[SCRUB_UNCORRECTABLE])
        fail($sformatf("scrubber read the doublewords of an allocation still filling (corrected %0d, uncorrectable %0d)",
                       values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED], values[SCRUB_UNCORRECTABLE] - start_values[SCRUB_UNCORRECTABLE]));
    end

    $display("scrub: a corrected tag is written back once");
    begin
      int start_values [COUNTERS];
      allocate_injected(2, line_in_set(10), 32'h0000_0080, id);
      #(COUNTER_AGE_NS);
      read_counters(start_values);
      ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
      cycles(1500);
      ring_write(REG_SCRUB_INTERVAL, 0);
      model.tag_single[model.allocations[id].index] = 0;
      snoop(line_in_set(10));
      snoop(model.allocations[id].addr);
      #(COUNTER_AGE_NS);
      read_counters(values);
      $display("scrub: tag rewrite raised SCRUB_CORRECTED by %0d and TAG_CORRECTED by %0d",
               values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED], values[TAG_CORRECTED] - start_values[TAG_CORRECTED]);
      if (values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED] != 1)
        fail($sformatf("scrubber corrected the tag %0d times, expected once", values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED]));
      if (values[TAG_CORRECTED] != start_values[TAG_CORRECTED])
        fail($sformatf("snoops corrected a tag %0d times after the scrubber rewrote it", values[TAG_CORRECTED] - start_values[TAG_CORRECTED]));
    end

    // Other allocations keep tag writes pending during the pass, which may delay a rewrite but never drop it
    $display("scrub: corrected tags rewritten once while other allocations write their tags");
    begin
      int start_values [COUNTERS];
      int tag_ids [32];
      for (int set = 0; set < 32; set++) allocate_injected(0, line_in_set(set), 32'h1 << set, tag_ids[set]);
      #(COUNTER_AGE_NS);
      read_counters(start_values);
      fork
        begin
          ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
          cycles(2500);
          ring_write(REG_SCRUB_INTERVAL, 0);
        end
        for (int k = 0; k < 130; k++) begin
          int other;
          queue_allocation(1 + k % 3, free_line(1), other);
          owned[1 + k % 3].push_back(other);
          cycles(6);
        end
      join
      wait_quiet(5000);
      snoop_all_owned();
      for (int set = 0; set < 32; set++) begin
        model.tag_single[model.allocations[tag_ids[set]].index] = 0;
        snoop(model.allocations[tag_ids[set]].addr);
      end
      #(COUNTER_AGE_NS);
      read_counters(values);
      $display("scrub: 32 tag errors raised SCRUB_CORRECTED by %0d and TAG_CORRECTED by %0d",
               values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED], values[TAG_CORRECTED] - start_values[TAG_CORRECTED]);
      if (values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED] != 32)
        fail($sformatf("scrubber corrected %0d tags, expected each of the 32 once", values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED]));
      if (values[TAG_CORRECTED] != start_values[TAG_CORRECTED])
        fail($sformatf("snoops corrected a tag %0d times after the scrubber rewrote them", values[TAG_CORRECTED] - start_values[TAG_CORRECTED]));
    end

    $display("scrub: one-bit tag errors at every tag bit of every way, rewritten by the scrubber");
    every_tag_bit_rewrite();

    // Bit 11 and up of the interval only matter past 2048 cycles
    $display("scrub: interval of %0d cycles", LONG_SCRUB_INTERVAL);
    begin
      int start_values [COUNTERS];
      bit [31:0] value;
      real written;
      addr = line_in_set(11);
      allocate(3, addr, id);
      wait_quiet();
      store_injected(3, id, 0, 64'h0000_0200, 16'h0);
      #(COUNTER_AGE_NS);
      read_counters(start_values);
      ring_write(REG_SCRUB_INTERVAL, LONG_SCRUB_INTERVAL);
      written = $realtime;
      #(0.7 * LONG_SCRUB_INTERVAL * period_ns);
      ring_read(REG_COUNTER_BASE + 8'(4 * SCRUB_CORRECTED), value);
      if (int'(value) != start_values[SCRUB_CORRECTED]) fail("scrubber read before its interval had passed");
      #(written + (LONG_SCRUB_INTERVAL + 320) * period_ns + COUNTER_AGE_NS - $realtime);
      ring_read(REG_COUNTER_BASE + 8'(4 * SCRUB_CORRECTED), value);
      if (int'(value) != start_values[SCRUB_CORRECTED] + 1)
        fail($sformatf("scrubber corrected %0d doublewords in one long interval, expected 1", int'(value) - start_values[SCRUB_CORRECTED]));
      ring_write(REG_SCRUB_INTERVAL, 0);
      model.single[model.allocations[id].index][0] = 0;
      snoop(addr);
      #(COUNTER_AGE_NS);
      read_counters(values);
      if (values[DATA_CORRECTED] != start_values[DATA_CORRECTED]) fail("snoop corrected a doubleword that the slow scrubber should have fixed");
    end
    check_counters("scrub timing");

    // Calibrate the offsets with stores that carry the injected error. A store written to its bank before
    // the read is corrected by the scrubber, and one still in the buffer during the read, which owns the
    // banks, is corrected by the snoop. One offset later the store is in the arbiter stage during the read.
    $display("scrub: store racing the read of its doubleword, %0d offsets after a snoop stream", RACE_OFFSETS);
    begin
      int scrub_counts [2 * RACE_OFFSETS + 1];
      int data_counts [2 * RACE_OFFSETS + 1];
      int boundary = -1;
      real settled = $realtime;
      bit [31:0] value;
      for (int e = 0; e < ENTRIES; e++)
        if (model.held[e]) fail($sformatf("entry %h still held before the race sweep", e));
      snoop_stream_line = line_in_set(RACE_STREAM_SET);
      ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
      for (int trial = 0; trial < 2 * RACE_OFFSETS; trial++)
        scrub_race_trial(trial < RACE_OFFSETS, trial % RACE_OFFSETS, settled, scrub_counts[trial], data_counts[trial]);
      ring_write(REG_SCRUB_INTERVAL, 0);
      #(COUNTER_AGE_NS);
      ring_read(REG_COUNTER_BASE + 8'(4 * SCRUB_CORRECTED), value);
      scrub_counts[2 * RACE_OFFSETS] = int'(value);
      ring_read(REG_COUNTER_BASE + 8'(4 * DATA_CORRECTED), value);
      data_counts[2 * RACE_OFFSETS] = int'(value);

      // Find the first offset whose store is held in the buffer at the read
      for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
        int scrubbed = scrub_counts[offset + 1] - scrub_counts[offset];
        int snooped = data_counts[offset + 1] - data_counts[offset];
        $display("scrub: calibration offset %0d, SCRUB_CORRECTED +%0d, DATA_CORRECTED +%0d", offset, scrubbed, snooped);
        if (boundary < 0 && scrubbed == 0 && snooped == 1) boundary = offset;
        else if (scrubbed != (boundary < 0 ? 1 : 0) || snooped != (boundary < 0 ? 0 : 1))
          fail($sformatf("calibration offset %0d: SCRUB_CORRECTED +%0d and DATA_CORRECTED +%0d break the pattern", offset, scrubbed, snooped));
      end
      if (boundary <= 0 || boundary + 4 >= RACE_OFFSETS)
        fail($sformatf("calibration found the held store at offset %0d, outside the sweep", boundary));
      else
        $display("scrub: offset %0d puts the store in the buffer at the read, offset %0d in the arbiter stage", boundary, boundary + 1);

      // A correction is counted at the read even when the store spoils its write-back, and the row keeps the store
      for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
        int trial = RACE_OFFSETS + offset;
        int scrubbed = scrub_counts[trial + 1] - scrub_counts[trial];
        int snooped = data_counts[trial + 1] - data_counts[trial];
        int wanted = boundary >= 0 && offset > boundary ? 1 : 0;
        $display("scrub: race offset %0d, SCRUB_CORRECTED +%0d, DATA_CORRECTED +%0d", offset, scrubbed, snooped);
        if (boundary >= 0 && scrubbed != wanted)
          fail($sformatf("race offset %0d (store %0d cycles after the held one): SCRUB_CORRECTED rose by %0d, expected %0d",
                         offset, offset - boundary, scrubbed, wanted));
        if (snooped != 0) fail($sformatf("race offset %0d: snoop corrected %0d doublewords after the store", offset, snooped));
      end
      check_counters("scrub race");
    end

    // A tag correction is counted at the read, whether its rewrite lands or an allocation of the way drops it.
    // A snoop that releases the way before the read decides leaves the tag to the snoop's own count. In the first
    // slot whose read decides first, the snoop one slot earlier decided in its cycle 3, ahead of the read's decision
    // two cycles after the read, so this read came at most three cycles before this snoop. A read three cycles
    // before it would have been chosen in the earlier slot's cycle, in which snp_req_ready is high and no scrub
    // read is offered. The rewrite follows the decision and cannot use this snoop's cycle 1, which takes the tag
    // macros for the lookup, so the lookup finds the old tag and counts it too. One slot later the rewrite has had
    // a free tag-write cycle ahead of the lookup.
    $display("scrub: tag rewrite against a release and reallocation of its way, %0d snoop slots after a snoop stream", TAG_RACE_OFFSETS);
    begin
      int scrub_counts [TAG_RACE_OFFSETS + 1];
      int tag_counts [TAG_RACE_OFFSETS + 1];
      bit retaken [TAG_RACE_OFFSETS];
      int accept_offsets [TAG_RACE_OFFSETS];
      bit phase_kept [TAG_RACE_OFFSETS];
      int boundary = 0;
      real settled = $realtime;
      bit [31:0] value;
      for (int e = 0; e < ENTRIES; e++)
        if (model.held[e]) fail($sformatf("entry %h still held before the tag race", e));
      snoop_stream_line = line_in_set(RACE_STREAM_SET);
      ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
      for (int offset = 1; offset <= TAG_RACE_OFFSETS; offset++)
        tag_race_trial(offset, settled, scrub_counts[offset - 1], tag_counts[offset - 1], retaken[offset - 1], accept_offsets[offset - 1],
                       phase_kept[offset - 1]);
      ring_write(REG_SCRUB_INTERVAL, 0);
      #(COUNTER_AGE_NS);
      ring_read(REG_COUNTER_BASE + 8'(4 * SCRUB_CORRECTED), value);
      scrub_counts[TAG_RACE_OFFSETS] = int'(value);
      ring_read(REG_COUNTER_BASE + 8'(4 * TAG_CORRECTED), value);
      tag_counts[TAG_RACE_OFFSETS] = int'(value);

      // Find the first slot whose read decides ahead of the snoop
      for (int slot = 1; slot <= TAG_RACE_OFFSETS; slot++) begin
        int scrubbed = scrub_counts[slot] - scrub_counts[slot - 1];
        int snooped = tag_counts[slot] - tag_counts[slot - 1];
        $display("scrub: tag race slot %0d, snoop %0d cycles after the stream, SCRUB_CORRECTED +%0d, TAG_CORRECTED +%0d, way %s",
                 slot, accept_offsets[slot - 1], scrubbed, snooped, retaken[slot - 1] ? "taken again by the allocation" : "not taken again");
        if (!retaken[slot - 1]) fail($sformatf("tag race slot %0d: the allocation did not take the released way", slot));
        if (!phase_kept[slot - 1] || accept_offsets[slot - 1] != 4 * slot)
          fail($sformatf("tag race slot %0d: snp_req_ready not high in every fourth cycle up to the snoop, accepted %0d cycles after the stream",
                         slot, accept_offsets[slot - 1]));
        if (boundary == 0 && scrubbed == 1) boundary = slot;
      end
      if (boundary < 2 || boundary >= TAG_RACE_OFFSETS)
        fail($sformatf("tag race: the read decides first from slot %0d, outside the sweep", boundary));
      else
        $display("scrub: the read decides first from slot %0d, whose lookup still counts the tag", boundary);

      // Check each slot against the count derived for it
      for (int slot = 1; slot <= TAG_RACE_OFFSETS; slot++) begin
        int scrubbed = scrub_counts[slot] - scrub_counts[slot - 1];
        int snooped = tag_counts[slot] - tag_counts[slot - 1];
        int scrub_wanted = boundary > 0 && slot >= boundary ? 1 : 0;
        int tag_wanted = boundary == 0 || slot <= boundary ? 1 : 0;
        if (scrubbed != scrub_wanted || snooped != tag_wanted)
          fail($sformatf("tag race slot %0d: SCRUB_CORRECTED +%0d and TAG_CORRECTED +%0d, expected +%0d and +%0d",
                         slot, scrubbed, snooped, scrub_wanted, tag_wanted));
      end
      check_counters("tag race");
    end

    clear_each_counter("scrub", 7'b011_0000);

    $display("scrub: doublewords whose poison mark reads set, before and under the scrubber");
    poisoned_scrub_case();

    $display("scrub: doublewords with one poison mark copy set, under the scrubber");
    mark_copy_scrub_case();
  endtask

  // Each scrub read covers the four tag ways of its set, so a way still filling is checked by the read of
  // another way. The filling way's last beats are held back while the scrubber runs.
  task automatic filling_way_case(int set, bit [31:0] mask, bit lost);
    int complete, filling;
    int start_values [COUNTERS];
    int values [COUNTERS];
    bit [3:0][63:0] line_values;
    bit [31:0] addr = line_in_set(set);
    allocate(0, addr, complete);
    wait_quiet();
    arm_tag_injection(mask);
    for (int dw = 0; dw < 4; dw++) line_values[dw] = random64();
    addr = line_in_set(set);
    filling = model.new_allocation(1, addr, line_values);
    port_queue[1].push_back('{1'b1, 2'd0, addr, 8'd0, line_values[0], filling});
    wait_allocation(filling);
    cycles(10);
    model.inject_tag(model.allocations[filling].index, mask);
    wait_injection_state(2'b00);
    if (model.allocations[filling].index != 8'({6'(set), 2'd1}))
      fail($sformatf("filling allocation took entry %h, expected way 1 of set %0d", model.allocations[filling].index, set));

    #(COUNTER_AGE_NS);
    read_counters(start_values);
    ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
    cycles(800);
    ring_write(REG_SCRUB_INTERVAL, 0);
    #(COUNTER_AGE_NS);
    read_counters(values);
    $display("scrub_ways: %s tag error in a filling way, SCRUB_CORRECTED +%0d, TAG_UNCORRECTABLE +%0d",
             lost ? "two-bit" : "one-bit", values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED],
             values[TAG_UNCORRECTABLE] - start_values[TAG_UNCORRECTABLE]);
    if (!lost && values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED] != 1)
      fail($sformatf("scrubber corrected the filling way's tag %0d times, expected once by the read of entry %h",
                     values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED], model.allocations[complete].index));
    if (lost && values[TAG_UNCORRECTABLE] - start_values[TAG_UNCORRECTABLE] != 1)
      fail($sformatf("scrubber marked the filling way lost %0d times, expected once by the read of entry %h",
                     values[TAG_UNCORRECTABLE] - start_values[TAG_UNCORRECTABLE], model.allocations[complete].index));

    // Take the scrubber's work into the model, then finish the allocation and snoop both lines
    if (lost) begin
      model.lost_counted[model.allocations[filling].index] = 1;
      model.expected_counts[TAG_UNCORRECTABLE]++;
    end else begin
      model.tag_single[model.allocations[filling].index] = 0;
      model.expected_counts[SCRUB_CORRECTED]++;
    end
    for (int dw = 1; dw < 4; dw++) port_queue[1].push_back('{1'b1, 2'(dw), addr, 8'd0, line_values[dw], filling});
    wait_quiet();
    snoop(addr);
    snoop(model.allocations[complete].addr);
  endtask

  // A scrub read of way 0 meets an allocation of way 1, whose row still holds the tag of a released line
  // with a one-bit error. Beat 0 follows the stream's last snoop by offset cycles, and one offset leaves the
  // new tag pending at the read, when the macro returns the stale tag. A one-bit error in the tag of way 0
  // shows that the read fell inside the trial. A one-bit error in a doubleword of way 0 would not do: at
  // offsets 3 and 5 the new line's beat to that doubleword's bank enters the combining buffer in the cycle
  // after the read, so the bank group has one free entry when the write-back comes. The write-back is then
  // dropped, as the Interface requires for a group with few free entries, and the snoop of way 0 corrects
  // the doubleword again (DATA_CORRECTED +1), which no count could tell from a checked stale tag.
  task automatic pending_way_trial(int offset);
    int set = PENDING_WAY_SET + offset;
    int held, stale, fresh;
    int start_values [COUNTERS];
    int values [COUNTERS];
    longint start;
    longint last;

    // Leave one-bit tag errors in way 0 and in the row of way 1
    allocate_injected(0, line_in_set(set), 32'h1 << (2 * offset + 5), held);
    allocate_injected(1, line_in_set(set), 32'h1 << (offset + 3), stale);
    snoop(model.allocations[stale].addr);
    if (model.allocations[held].index != 8'({6'(set), 2'd0}) || model.allocations[stale].index != 8'({6'(set), 2'd1}))
      fail($sformatf("pending way offset %0d: lines took entries %h and %h, expected ways 0 and 1 of set %0d",
                     offset, model.allocations[held].index, model.allocations[stale].index, set));
    #(COUNTER_AGE_NS);
    read_counters(start_values);

    // Hold the scrubber at way 0 behind a snoop stream
    start = cycle;
    snoop_stream = 1;
    ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
    while (cycle < start + RACE_STREAM_CYCLES) @(tick);
    stop_snoop_stream(last);

    // Allocate way 1 again as the read comes
    while (cycle < last + offset) @(tick);
    queue_allocation(2, line_in_set(set), fresh);
    wait_allocation(fresh);
    wait_quiet();
    ring_write(REG_SCRUB_INTERVAL, 0);
    if (model.allocations[fresh].index != model.allocations[stale].index)
      fail($sformatf("pending way offset %0d: allocation took entry %h, expected %h",
                     offset, model.allocations[fresh].index, model.allocations[stale].index));

    // Snoop both lines, and expect the tag of way 0 as the only scrub count
    model.tag_single[model.allocations[held].index] = 0;
    model.expected_counts[SCRUB_CORRECTED]++;
    snoop(model.allocations[fresh].addr);
    snoop(model.allocations[held].addr);
    #(COUNTER_AGE_NS);
    read_counters(values);
    $display("scrub_ways: pending way offset %0d, SCRUB_CORRECTED +%0d, TAG_CORRECTED +%0d, TAG_UNCORRECTABLE +%0d", offset,
             values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED], values[TAG_CORRECTED] - start_values[TAG_CORRECTED],
             values[TAG_UNCORRECTABLE] - start_values[TAG_UNCORRECTABLE]);
    if (values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED] != 1)
      fail($sformatf("pending way offset %0d: SCRUB_CORRECTED rose by %0d, expected 1 for the tag of way 0 and none for the stale tag",
                     offset, values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED]));
    if (values[TAG_CORRECTED] != start_values[TAG_CORRECTED])
      fail($sformatf("pending way offset %0d: snoops after the read counted %0d tag corrections, so the rewrite of way 0 was lost",
                     offset, values[TAG_CORRECTED] - start_values[TAG_CORRECTED]));
    if (values[TAG_UNCORRECTABLE] != start_values[TAG_UNCORRECTABLE])
      fail($sformatf("pending way offset %0d: TAG_UNCORRECTABLE rose by %0d, so a way was marked lost",
                     offset, values[TAG_UNCORRECTABLE] - start_values[TAG_UNCORRECTABLE]));
  endtask

  // Hold the stream's last two responses, one in the response register and one in the line register,
  // and let them go in cycle last + release_after. The scrub read cannot start while the line register is
  // full, and snp_req_ready keeps its phase meanwhile, so each cycle of release_after moves the read by about
  // one cycle against a probe snoop presented for the acceptance slot at last + PROBE_SLOT.
  task automatic probe_held_stream(longint last, int release_after, bit [31:0] addr, output longint accepted, output longint released);
    int responses_earlier = snoop_responses;
    longint snoops_earlier = snoops_accepted;
    rsp_ready_mode = 2;
    released = -1;
    while (snoops_accepted == snoops_earlier || released < 0) begin
      if (cycle == last + PROBE_SLOT - 1) snoop_queue.push_back(addr);
      if (cycle == last + release_after - 1) rsp_ready_mode = 0;
      @(tick);
      if (released < 0 && snoop_responses > responses_earlier) released = cycle;
    end
    accepted = last_snoop_accept;
  endtask

  // A corrected tag of way 0 waits for a free tag-write cycle while a snoop of the line in way 1 reads the
  // tag macros. Way 1 is allocated once the scrubber waits at way 0, so that every trial reads way 0.
  task automatic rewrite_lookup_trial(int offset, output int lookup_rise, output int accept_offset, output int release_offset);
    int set = REWRITE_SET + offset;
    int held, companion;
    int start_values [COUNTERS];
    int lookup_values [COUNTERS];
    int values [COUNTERS];
    longint start;
    longint last;
    longint accepted;
    longint released;

    allocate_injected(0, line_in_set(set), 32'h1 << (offset + 2), held);
    if (model.allocations[held].index != 8'({6'(set), 2'd0}))
      fail($sformatf("rewrite offset %0d: allocation took entry %h, expected way 0 of set %0d", offset, model.allocations[held].index, set));
    #(COUNTER_AGE_NS);
    read_counters(start_values);

    // Park the scrubber at way 0 behind a snoop stream, then fill way 1
    start = cycle;
    snoop_stream = 1;
    ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
    while (cycle < start + RACE_STREAM_CYCLES / 2) @(tick);
    allocate(1, line_in_set(set), companion);
    if (model.allocations[companion].index != 8'({6'(set), 2'd1}))
      fail($sformatf("rewrite offset %0d: allocation took entry %h, expected way 1 of set %0d", offset, model.allocations[companion].index, set));
    while (cycle < start + RACE_STREAM_CYCLES) @(tick);
    stop_snoop_stream(last);

    // Snoop way 1 as the rewrite comes, the read moving one cycle earlier per offset
    probe_held_stream(last, PROBE_SLOT + 3 - offset, model.allocations[companion].addr, accepted, released);
    accept_offset = int'(accepted - last);
    release_offset = int'(released - last);
    wait_quiet();
    ring_write(REG_SCRUB_INTERVAL, 0);
    model.tag_single[model.allocations[held].index] = 0;
    #(COUNTER_AGE_NS);
    read_counters(lookup_values);

    // Look the set up again once the rewrite must have landed
    snoop(line_in_set(set));
    snoop(model.allocations[held].addr);
    #(COUNTER_AGE_NS);
    read_counters(values);
    lookup_rise = lookup_values[TAG_CORRECTED] - start_values[TAG_CORRECTED];
    $display("scrub_ways: rewrite offset %0d, held responses released %0d and snoop accepted %0d cycles after the stream, SCRUB_CORRECTED +%0d, TAG_CORRECTED +%0d at the lookup and +%0d after it",
             offset, release_offset, accept_offset, values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED], lookup_rise,
             values[TAG_CORRECTED] - lookup_values[TAG_CORRECTED]);
    if (values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED] != 1)
      fail($sformatf("rewrite offset %0d: scrubber corrected the tag %0d times, expected once",
                     offset, values[SCRUB_CORRECTED] - start_values[SCRUB_CORRECTED]));
    if (lookup_rise > 1)
      fail($sformatf("rewrite offset %0d: one lookup counted %0d tag corrections", offset, lookup_rise));
    if (values[TAG_CORRECTED] != lookup_values[TAG_CORRECTED])
      fail($sformatf("rewrite offset %0d: later snoops corrected the tag %0d times, so the rewrite was lost",
                     offset, values[TAG_CORRECTED] - lookup_values[TAG_CORRECTED]));
  endtask

  // A snoop lookup and a scrub read of one set find the same two-bit tag error. The first trials take the
  // snoop slots after the stream, the others hold the stream's last two responses as the rewrite sweep does.
  // The block is reset ahead of every trial, because a lost way stays valid until then.
  task automatic lost_race_trial(int offset);
    int id;
    int lost_rise;
    int accept_offset;
    int start_values [COUNTERS];
    int values [COUNTERS];
    longint start;
    longint last;
    longint accepted;
    longint released;

    ring_write(REG_SCRUB_INTERVAL, 0);
    reset_clk_domain_start();
    #(RESET_MIN_NS);
    rst_n = 1;
    cycles(20);
    counters_baseline();
    allocate_injected(offset % PORTS, line_in_set(LOST_RACE_SET), 32'h3 << offset, id);
    if (model.allocations[id].index != 8'({6'(LOST_RACE_SET), 2'd0}))
      fail($sformatf("lost race offset %0d: allocation took entry %h, expected way 0", offset, model.allocations[id].index));
    #(COUNTER_AGE_NS);
    read_counters(start_values);

    // Park the scrubber at the way behind a snoop stream
    start = cycle;
    snoop_stream = 1;
    ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
    while (cycle < start + RACE_STREAM_CYCLES) @(tick);
    stop_snoop_stream(last);

    // Snoop a missing line of the set as the read comes
    if (offset < LOST_RACE_SLOTS) begin
      longint snoops_earlier = snoops_accepted;
      while (cycle < last + 4 * offset + 1) @(tick);
      snoop_queue.push_back(line_in_set(LOST_RACE_SET));
      while (snoops_accepted == snoops_earlier) @(tick);
      accepted = last_snoop_accept;
    end else begin
      probe_held_stream(last, PROBE_SLOT + 3 - (offset - LOST_RACE_SLOTS), line_in_set(LOST_RACE_SET), accepted, released);
    end
    accept_offset = int'(accepted - last);
    wait_quiet();
    ring_write(REG_SCRUB_INTERVAL, 0);
    #(COUNTER_AGE_NS);
    read_counters(values);
    lost_rise = values[TAG_UNCORRECTABLE] - start_values[TAG_UNCORRECTABLE];
    $display("scrub_ways: lost race offset %0d, snoop accepted %0d cycles after the stream, TAG_UNCORRECTABLE +%0d",
             offset, accept_offset, lost_rise);
    if (lost_rise != 1)
      fail($sformatf("lost race offset %0d: TAG_UNCORRECTABLE rose by %0d for one lost way, expected 1", offset, lost_rise));
    check_counters($sformatf("lost race offset %0d", offset));
  endtask

  // A lost way stays valid and takes its owner's stores, but the scrubber passes over it. Way 1 of the set
  // carries a one-bit error of its own, which shows that the walk went past the lost way.
  task automatic lost_way_case(int set);
    int lost, marker;
    counters_baseline();
    allocate_injected(0, line_in_set(set), 32'h0000_0030, lost);
    allocate(1, line_in_set(set), marker);
    if (model.allocations[lost].index != 8'({6'(set), 2'd0}) || model.allocations[marker].index != 8'({6'(set), 2'd1}))
      fail($sformatf("lost way case: lines took entries %h and %h, expected ways 0 and 1 of set %0d",
                     model.allocations[lost].index, model.allocations[marker].index, set));

    // Lose way 0 at a snoop lookup
    snoop(line_in_set(set));

    // Store a one-bit and a two-bit error into the lost way, and a one-bit error into way 1
    store_injected(0, lost, 1, 64'h1 << 9, 16'h0);
    store_injected(0, lost, 2, 64'h3 << 20, 16'h0);
    store_injected(1, marker, 3, 64'h1 << 40, 16'h0);
    wait_quiet();

    // Run the scrubber for several passes
    ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
    cycles(LOST_WAY_SCRUB_CYCLES);
    ring_write(REG_SCRUB_INTERVAL, 0);
    model.single[model.allocations[marker].index][3] = 0;
    model.expected_counts[SCRUB_CORRECTED]++;
    snoop(model.allocations[marker].addr);
    check_counters("lost way passed over");
  endtask

  task automatic test_scrub_ways();
    counters_baseline();
    snoop_stream_line = line_in_set(RACE_STREAM_SET);
    $display("scrub_ways: allocation pending at the read over a stale tag error, %0d offsets after a snoop stream", PENDING_WAY_OFFSETS);
    for (int offset = 0; offset < PENDING_WAY_OFFSETS; offset++) pending_way_trial(offset);
    check_counters("allocations pending at the read");

    // Lookups ahead of the rewrite count the error and later ones do not, so the sweep must see both.
    // Releases one cycle apart put one lookup in the first free tag-write cycle after the read.
    counters_baseline();
    counter_exact[TAG_CORRECTED] = 0;
    $display("scrub_ways: tag rewrite meeting a snoop lookup, %0d offsets of two held responses", REWRITE_OFFSETS);
    begin
      int lookup_rises [REWRITE_OFFSETS];
      int accept_offsets [REWRITE_OFFSETS];
      int release_offsets [REWRITE_OFFSETS];
      for (int offset = 0; offset < REWRITE_OFFSETS; offset++) begin
        rewrite_lookup_trial(offset, lookup_rises[offset], accept_offsets[offset], release_offsets[offset]);
        model.expected_counts[SCRUB_CORRECTED]++;
      end
      foreach (accept_offsets[offset])
        if (accept_offsets[offset] != PROBE_SLOT)
          fail($sformatf("rewrite sweep: the snoop of offset %0d was accepted %0d cycles after the stream, expected %0d",
                         offset, accept_offsets[offset], PROBE_SLOT));
      if (lookup_rises[0] != 1 || lookup_rises[REWRITE_OFFSETS - 1] != 0)
        fail($sformatf("rewrite sweep: lookups counted %p, expected the first ahead of the rewrite and the last after it", lookup_rises));
      for (int offset = 1; offset < REWRITE_OFFSETS; offset++) begin
        if (lookup_rises[offset] > lookup_rises[offset - 1])
          fail($sformatf("rewrite sweep: the lookup of offset %0d counted the tag after offset %0d found it rewritten", offset, offset - 1));
        if (release_offsets[offset] != release_offsets[offset - 1] - 1)
          fail($sformatf("rewrite sweep: held responses released %0d and %0d cycles after the stream, expected one cycle apart",
                         release_offsets[offset - 1], release_offsets[offset]));
      end
    end
    check_counters("tag rewrites meeting lookups");

    // Run the filling-way cases after the stream trials, so that the way lost by the two-bit case cannot hold the scrubber in one
    counters_baseline();
    $display("scrub_ways: one-bit tag error in a filling way, the set's other way complete");
    filling_way_case(20, 32'h0000_0400, 0);
    check_counters("filling way with a one-bit tag error");
    counters_baseline();
    $display("scrub_ways: two-bit tag error in a filling way, the set's other way complete");
    filling_way_case(21, 32'h0000_0402, 1);
    check_counters("filling way with a two-bit tag error");

    // Every sweep trial starts from a reset, which also frees the lost way of the filling case
    $display("scrub_ways: snoop lookup and scrub read finding one two-bit tag error, %0d offsets", LOST_RACE_OFFSETS);
    for (int offset = 0; offset < LOST_RACE_OFFSETS; offset++) lost_race_trial(offset);

    $display("scrub_ways: one-bit and two-bit data errors in a lost way");
    lost_way_case(LOST_WAY_SET);
  endtask

  function automatic int bank_of(int set, int dw);
    return dw ^ (set % 4) ^ (set / 4 % 4) ^ (set / 16);
  endfunction

  // The only held entry has a one-bit error in one doubleword, and the scrubber waits at it behind a snoop
  // stream. Offset cycles after the stream's last snoop, a beat of another entry is presented for the same
  // bank group: beat 0 of a new line, or a stale store that is dropped when it reaches the arbiter.
  task automatic drop_trial(bit stale, int offset, inout real settled, output int scrub_count, output int data_count);
    int p = offset % PORTS;
    int other_port = (p + 1) % PORTS;
    bit [63:0] mask = 64'h1 << (5 * offset + 3);
    bit [31:0] addr = line_in_set(DROP_SET);
    bit [31:0] value;
    longint start = cycle;
    longint last;
    int id, other;

    // Store the error while the stream keeps the scrubber away
    snoop_stream = 1;
    allocate(p, addr, id);
    wait_port_empty(p);
    cycles(10);
    store_injected(p, id, DROP_DW, mask, 16'h0);
    if (model.allocations[id].index != 8'({6'(DROP_SET), 2'd0}))
      fail($sformatf("drop offset %0d: allocation took entry %h, expected way 0 of set %0d", offset, model.allocations[id].index, DROP_SET));

    // Read the counters as the previous trial left them
    if ($realtime < settled + COUNTER_AGE_NS) #(settled + COUNTER_AGE_NS - $realtime);
    ring_read(REG_COUNTER_BASE + 8'(4 * SCRUB_CORRECTED), value);
    scrub_count = int'(value);
    ring_read(REG_COUNTER_BASE + 8'(4 * DATA_CORRECTED), value);
    data_count = int'(value);

    // Present the other beat offset cycles after the stream
    while (cycle < start + RACE_STREAM_CYCLES) @(tick);
    stop_snoop_stream(last);
    while (cycle < last + offset) @(tick);
    if (stale) begin
      port_queue[other_port].push_back('{1'b0, 2'd0, 32'd0, 8'({6'(DROP_STALE_SET), 2'd1}), random64(), -1});
      wait_port_empty(other_port);
    end else begin
      queue_allocation(other_port, line_in_set(DROP_BEAT_SET), other);
      wait_allocation(other);
    end

    // Snoop once the buffer has drained, so that a write-back that entered is in the bank
    cycles(30);
    snoop(addr);
    if (!stale) snoop(model.allocations[other].addr);
    settled = $realtime;
  endtask

  // Sweep one kind of beat over the write-back, and return the offsets whose write-back was dropped
  task automatic drop_sweep(bit stale, output bit [DROP_OFFSETS-1:0] dropped);
    int scrub_counts [DROP_OFFSETS + 1];
    int data_counts [DROP_OFFSETS + 1];
    real settled = $realtime;
    bit [31:0] value;
    string kind = stale ? "stale store" : "allocation beat 0";
    for (int e = 0; e < ENTRIES; e++)
      if (model.held[e]) fail($sformatf("entry %h still held before the %s sweep", e, kind));
    ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
    for (int offset = 0; offset < DROP_OFFSETS; offset++)
      drop_trial(stale, offset, settled, scrub_counts[offset], data_counts[offset]);
    ring_write(REG_SCRUB_INTERVAL, 0);
    #(COUNTER_AGE_NS);
    ring_read(REG_COUNTER_BASE + 8'(4 * SCRUB_CORRECTED), value);
    scrub_counts[DROP_OFFSETS] = int'(value);
    ring_read(REG_COUNTER_BASE + 8'(4 * DATA_CORRECTED), value);
    data_counts[DROP_OFFSETS] = int'(value);

    // The read counts the correction in every trial, and a snoop counts it again where the write-back was dropped
    dropped = '0;
    for (int offset = 0; offset < DROP_OFFSETS; offset++) begin
      int scrubbed = scrub_counts[offset + 1] - scrub_counts[offset];
      int snooped = data_counts[offset + 1] - data_counts[offset];
      dropped[offset] = snooped == 1;
      $display("scrub_drop: %s offset %0d, SCRUB_CORRECTED +%0d, DATA_CORRECTED +%0d, write-back %s", kind, offset,
               scrubbed, snooped, snooped == 1 ? "dropped" : "written");
      if (scrubbed != 1)
        fail($sformatf("%s offset %0d: SCRUB_CORRECTED rose by %0d, expected 1 at the read", kind, offset, scrubbed));
      if (snooped != 0 && snooped != 1)
        fail($sformatf("%s offset %0d: DATA_CORRECTED rose by %0d for one doubleword", kind, offset, snooped));
    end
  endtask

  // A weak write-back needs two free entries in its bank group, or three when a beat for the group is in the
  // arbiter stage in the same cycle, and COMBINE_DEPTH 8 gives a group two. A beat that enters the group one
  // cycle before the write-back holds an entry until the drain of the next cycle, and one that enters with it
  // needs the third, so exactly two adjacent offsets drop the write-back. A rule of one spare entry would drop
  // none, and a rule that ignores the entering beat only the first. A stale store holds no entry but still counts
  // in the arbiter stage, so it drops the write-back at the second of those offsets alone. The rule's other case,
  // a write-back in a cycle in which a snoop releases an entry, cannot be reached from the ports, because a scrub
  // read starts only in a slot that the snoop pipeline offers. make formal proves that instead.
  task automatic test_scrub_drop();
    bit [DROP_OFFSETS-1:0] beat_drops;
    bit [DROP_OFFSETS-1:0] stale_drops;
    int first = -1;
    counters_baseline();
    counter_exact[SCRUB_CORRECTED] = 0;
    counter_exact[DATA_CORRECTED] = 0;
    snoop_stream_line = line_in_set(RACE_STREAM_SET);
    if (bank_of(DROP_SET, DROP_DW) != bank_of(DROP_BEAT_SET, 0) || bank_of(DROP_SET, DROP_DW) != bank_of(DROP_STALE_SET, 0))
      fail("drop sets do not share one bank group");
    $display("scrub_drop: a write-back in a snoop's release cycle is left to make formal, since no traffic reaches it");

    $display("scrub_drop: write-back to bank %0d meeting beat 0 of a new line in the same group, %0d offsets after a snoop stream",
             bank_of(DROP_SET, DROP_DW), DROP_OFFSETS);
    drop_sweep(0, beat_drops);
    for (int offset = DROP_OFFSETS - 1; offset >= 0; offset--) if (beat_drops[offset]) first = offset;
    if (first <= 0 || first + 2 >= DROP_OFFSETS || beat_drops != DROP_OFFSETS'(2'b11) << first)
      fail($sformatf("allocation sweep dropped the write-back at offsets %b (offset 0 on the right), expected two adjacent offsets inside the sweep", beat_drops));
    else
      $display("scrub_drop: offset %0d holds an entry of the group at the write-back, offset %0d enters with it", first, first + 1);
    check_counters("write-back against an allocation beat");

    // Expect the stale store to drop the write-back only where it sits in the arbiter stage with it
    counters_baseline();
    counter_exact[SCRUB_CORRECTED] = 0;
    counter_exact[DATA_CORRECTED] = 0;
    $display("scrub_drop: write-back to bank %0d meeting a stale store to the same group, %0d offsets after a snoop stream",
             bank_of(DROP_SET, DROP_DW), DROP_OFFSETS);
    drop_sweep(1, stale_drops);
    if (first <= 0 || stale_drops != DROP_OFFSETS'(1) << (first + 1))
      fail($sformatf("stale store sweep dropped the write-back at offsets %b (offset 0 on the right), expected offset %0d alone",
                     stale_drops, first + 1));
    else
      $display("scrub_drop: the stale store in the arbiter stage with the write-back drops it at offset %0d alone", first + 1);
    check_counters("write-back against a stale store");
  endtask

  // Fill a set with one line per listed port, ways 0 to 3 in order
  task automatic fill_set(int set, int ports [4], output int ids [4]);
    for (int way = 0; way < WAYS; way++) begin
      allocate(ports[way], line_in_set(set), ids[way]);
      owned[ports[way]].push_back(ids[way]);
      if (model.allocations[ids[way]].index != 8'({6'(set), 2'(way)}))
        fail($sformatf("set %0d: allocation %0d took entry %h", set, way, model.allocations[ids[way]].index));
    end
    wait_quiet();
  endtask

  task automatic expect_waiting(int id, int length);
    cycles(length);
    if (model.allocations[id].state != WAITING) fail($sformatf("allocation of line %h into a full set was answered", model.allocations[id].addr));
  endtask

  // Lose the listed ways of a full set, age it so that the given way is the oldest, and let an allocation wait on it
  task automatic clean_choice_case(int set, int oldest, bit [3:0] lost, int expected);
    int ids [4];
    int id;
    int waiting_port = expected < 0 ? 0 : (expected + 1) % PORTS;
    int responses_earlier [PORTS];
    int cleans = 0;
    for (int way = 0; way < WAYS; way++) begin
      if (lost[way]) allocate_injected(way, line_in_set(set), 32'h0000_0011 << (3 * way), ids[way]);
      else allocate(way, line_in_set(set), ids[way]);
      if (model.allocations[ids[way]].index != 8'({6'(set), 2'(way)}))
        fail($sformatf("set %0d: allocation %0d took entry %h", set, way, model.allocations[ids[way]].index));
    end
    wait_quiet();
    snoop(line_in_set(set));

    // Touching the partner and then a way of the other pair leaves the given way the oldest
    queue_store(oldest ^ 1, ids[oldest ^ 1], 0, random64());
    wait_quiet();
    queue_store(oldest ^ 2, ids[oldest ^ 2], 1, random64());
    wait_quiet();
    for (int way = 0; way < WAYS; way++)
      if (!lost[way]) owned[way].push_back(ids[way]);

    for (int p = 0; p < PORTS; p++) responses_earlier[p] = response_log_code[p].size();
    queue_allocation(waiting_port, line_in_set(set), id);
    if (expected >= 0) begin
      owned[waiting_port].push_back(id);
      wait_allocation(id, 600);
    end else begin
      // Expect a set whose four ways are lost to cancel the allocation at once
      model.allocations[id].cancel_expected = 1;
      wait_allocation(id, 200);
      if (model.allocations[id].state != DROPPED)
        fail($sformatf("set %0d, lost ways %b: allocation was not cancelled", set, lost));
    end
    wait_quiet();

    for (int p = 0; p < PORTS; p++) begin
      for (int k = responses_earlier[p]; k < response_log_code[p].size(); k++) begin
        if (response_log_code[p][k] != CLEAN || response_log_index[p][k][7:2] != set) continue;
        cleans++;
        if (response_log_index[p][k] != {6'(set), 2'(expected)} || p != expected)
          fail($sformatf("set %0d, oldest way %0d, lost ways %b: CLEAN named entry %h on port %0d, expected way %0d",
                         set, oldest, lost, 8'(response_log_index[p][k]), p, expected));
      end
    end
    if (cleans != (expected < 0 ? 0 : 1))
      fail($sformatf("set %0d, lost ways %b: %0d CLEAN requests, expected %0d", set, lost, cleans, expected < 0 ? 0 : 1));
    snoop_all_owned();
  endtask

  task automatic test_full_set();
    int ids [4];
    int id, second, store_id;
    int responses_earlier;
    longint beats_earlier;
    bit [63:0] value;
    counters_baseline();

    // Every entry is taken once, in way order within its set
    $display("full_set: every set filled, four ports at once");
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        queue_allocation(way, line_in_set(set), id);
        owned[way].push_back(id);
      end
    end
    wait_quiet(5000);
    for (int e = 0; e < ENTRIES; e++)
      if (!model.held[e]) fail($sformatf("entry %h is free after every set was filled", e));

    // Two allocations wait on each set, so every set needs a second writeback after the first
    $display("full_set: two allocations waiting on every set in turn");
    for (int set = 0; set < SETS; set++) begin
      int first_port = set % PORTS;
      int second_port = (set + 1) % PORTS;
      queue_allocation(first_port, line_in_set(set), id);
      queue_allocation(second_port, line_in_set(set), second);
      owned[first_port].push_back(id);
      owned[second_port].push_back(second);
      if (!final_revision) begin
        expect_waiting(id, 12);
        for (int way = 0; way < 2; way++) begin
          int e = set * 4 + way;
          forget_line(model.owner[e], e);
          snoop_queue.push_back(model.line[e]);
        end
      end
      wait_allocation(id, 400);
      wait_allocation(second, 400);
    end
    wait_quiet(5000);
    snoop_all_owned();

    $display("full_set: allocation into a full set waits, other ports go on");
    clean_delay = 0;
    fill_set(20, '{0, 1, 2, 3}, ids);
    queue_allocation(1, line_in_set(20), id);
    owned[1].push_back(id);
    if (!final_revision) begin
      queue_store(2, ids[2], 3, random64());
      wait_port_empty(2);
      expect_waiting(id, 100);
      $display("full_set: writeback of a line in the set releases a way");
      forget_line(3, model.allocations[ids[3]].index);
      snoop_queue.push_back(model.allocations[ids[3]].addr);
    end
    wait_allocation(id, 400);
    wait_quiet();
    snoop_all_owned();

    $display("full_set: owner withholds a store queued behind its blocked allocation");
    fill_set(21, '{0, 1, 2, 3}, ids);
    store_id = ids[0];
    value = random64();
    beats_earlier = beats_accepted;
    responses_earlier = response_log_code[0].size();
    queue_allocation(0, line_in_set(21), id);
    owned[0].push_back(id);
    queue_store(0, store_id, 2, value);
    if (!final_revision) begin
      expect_waiting(id, 60);
      forget_line(3, model.allocations[ids[3]].index);
      snoop_queue.push_back(model.allocations[ids[3]].addr);
    end
    wait_allocation(id, 600);
    wait_quiet();

    // The cleaned way goes to the waiting allocation, so the withheld store now names another line
    if (final_revision) begin
      bit cleaned = 0;
      for (int k = responses_earlier; k < response_log_code[0].size(); k++)
        if (response_log_code[0][k] == CLEAN && response_log_index[0][k] == model.allocations[store_id].index) cleaned = 1;
      if (!cleaned) fail($sformatf("no CLEAN named entry %h, which holds the withheld store's line", model.allocations[store_id].index));
      if (beats_accepted - beats_earlier != 4)
        fail($sformatf("port 0 accepted %0d beats, expected the four allocation beats without the store", beats_accepted - beats_earlier));
      if (model.allocations[id].index != model.allocations[store_id].index)
        fail($sformatf("waiting allocation took entry %h, expected the cleaned entry %h", model.allocations[id].index, model.allocations[store_id].index));
    end
    snoop_all_owned();

    // Perform the store again on a fresh copy of the line
    if (final_revision) begin
      bit [3:0][63:0] values;
      bit [31:0] addr = model.allocations[store_id].addr;
      $display("full_set: withheld store performed after the line is fetched anew");
      for (int dw = 0; dw < 4; dw++) values[dw] = random64();
      values[2] = value;
      id = model.new_allocation(0, addr, values);
      for (int dw = 0; dw < 4; dw++) port_queue[0].push_back('{1'b1, 2'(dw), addr, 8'd0, values[dw], id});
      wait_allocation(id);
      snoop(addr);
    end

    $display("full_set: two allocations waiting on one set");
    clean_delay = 60;
    fill_set(22, '{1, 2, 3, 1}, ids);
    queue_allocation(0, line_in_set(22), id);
    queue_allocation(2, line_in_set(22), second);
    owned[0].push_back(id);
    owned[2].push_back(second);
    if (!final_revision) begin
      expect_waiting(id, 60);
      expect_waiting(second, 1);
      forget_line(1, model.allocations[ids[0]].index);
      snoop_queue.push_back(model.allocations[ids[0]].addr);
      cycles(40);
      forget_line(2, model.allocations[ids[1]].index);
      snoop_queue.push_back(model.allocations[ids[1]].addr);
    end
    wait_allocation(id, 800);
    wait_allocation(second, 800);
    wait_quiet();
    snoop_all_owned();
    clean_delay = 0;

    $display("full_set: full set holding a lost way");
    allocate_injected(1, line_in_set(23), 32'h0000_0300, ids[0]);
    for (int way = 1; way < WAYS; way++) begin
      allocate(way, line_in_set(23), ids[way]);
      owned[way].push_back(ids[way]);
    end
    snoop(line_in_set(23));
    queue_allocation(0, line_in_set(23), id);
    owned[0].push_back(id);
    if (!final_revision) begin
      expect_waiting(id, 60);
      forget_line(2, model.allocations[ids[2]].index);
      snoop_queue.push_back(model.allocations[ids[2]].addr);
    end
    wait_allocation(id, 600);
    wait_quiet();
    snoop_all_owned();

    if (final_revision) begin
      $display("full_set: clean choice when the oldest way is lost");
      for (int trial = 0; trial < 8; trial++) begin
        int oldest [8] = '{0, 1, 2, 3, 0, 3, 1, 2};
        bit [3:0] lost [8] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100, 4'b0111, 4'b1111};
        int expected [8] = '{1, 0, 3, 2, 3, 0, 3, -1};
        clean_choice_case(24 + trial, oldest[trial], lost[trial], expected[trial]);
      end
    end
    check_counters("full_set");

    if (final_revision) begin
      counters_baseline();
      $display("full_set: store to way 0 of set %0d and beat 0 of set %0d, %0d to %0d cycles apart, then a clean request",
               AGE_SET, AGE_OTHER_SET, -AGE_OFFSETS, AGE_OFFSETS);
      for (int offset = -AGE_OFFSETS; offset <= AGE_OFFSETS; offset++) store_age_round(offset);
      check_counters("store ages");

      // Start from an empty block, because earlier cases leave lost ways until reset
      reset_clk_domain_start();
      #(RESET_MIN_NS);
      rst_n = 1;
      cycles(20);
      counters_baseline();
      $display("full_set: a store's touch and an allocation's touch in the ages of every set");
      for (int set = 0; set < SETS; set++) every_set_age_round(set);
      check_counters("ages of every set");
    end

    $display("full_set: allocation into a set whose four ways are lost");
    all_lost_case();
  endtask

  // Ways 0 to 3 of a set are taken in order, which leaves way 0 the oldest. A store touches way 0 while
  // beat 0 of another set's allocation is presented offset cycles later (earlier when negative), so that
  // the store's touch and the allocation's touch meet in one cycle at some offset. The store must still
  // count, and the clean request for the set then names way 2.
  task automatic store_age_round(int offset);
    int ids [4];
    int other, waiting;
    int responses_earlier = response_log_code[0].size();
    int cleans = 0;
    int named = -1;
    longint store_cycle;

    // Fill the set from port 0, one way every AGE_GAP cycles
    for (int way = 0; way < WAYS; way++) begin
      allocate(0, line_in_set(AGE_SET), ids[way]);
      owned[0].push_back(ids[way]);
      if (model.allocations[ids[way]].index != 8'({6'(AGE_SET), 2'(way)}))
        fail($sformatf("age offset %0d: allocation %0d took entry %h", offset, way, model.allocations[ids[way]].index));
      cycles(AGE_GAP);
    end

    // Present the store on port 0 and beat 0 on port 1, both ports idle
    if (offset < 0) begin
      queue_allocation(1, line_in_set(AGE_OTHER_SET), other);
      cycles(-offset);
      queue_store(0, ids[0], 1, random64());
    end else begin
      queue_store(0, ids[0], 1, random64());
      cycles(offset);
      queue_allocation(1, line_in_set(AGE_OTHER_SET), other);
    end
    owned[1].push_back(other);
    wait_allocation(other);
    wait_port_empty(0);
    store_cycle = port_accepted[0];
    if (model.allocations[other].beat0_cycle - store_cycle != offset)
      fail($sformatf("age offset %0d: store accepted in cycle %0d and beat 0 in cycle %0d", offset, store_cycle,
                     model.allocations[other].beat0_cycle));
    cycles(AGE_GAP);

    // Let port 2 wait on the full set, and answer the clean request by a writeback
    queue_allocation(2, line_in_set(AGE_SET), waiting);
    owned[2].push_back(waiting);
    wait_allocation(waiting, 600);
    wait_quiet();
    for (int k = responses_earlier; k < response_log_code[0].size(); k++) begin
      if (response_log_code[0][k] != CLEAN || response_log_index[0][k][7:2] != AGE_SET) continue;
      cleans++;
      named = response_log_index[0][k][1:0];
    end
    $display("full_set: beat 0 %0d cycles after the store, CLEAN named way %0d of set %0d", offset, named, AGE_SET);
    if (cleans != 1 || named != 2)
      fail($sformatf("age offset %0d: %0d CLEAN requests on port 0, the last naming way %0d, expected one naming way 2 after the store to way 0",
                     offset, cleans, named));
    snoop_all_owned();
  endtask

  // Collect the clean requests for one set that arrived since the given response counts
  task automatic clean_requests_since(int set, int earlier [PORTS], output int cleans, output int named);
    cleans = 0;
    named = -1;
    for (int p = 0; p < PORTS; p++)
      for (int k = earlier[p]; k < response_log_code[p].size(); k++)
        if (response_log_code[p][k] == CLEAN && response_log_index[p][k][7:2] == set) begin
          cleans++;
          named = response_log_index[p][k][1:0];
        end
  endtask

  // Ways 0 to 3 taken in order leave the ages at zero. A store to way 0 then makes way 2 the oldest.
  // Once the clean request for way 2 has freed it and a waiting allocation has taken it, way 1 is
  // the oldest. Each set's age logic is its own, so every set is run.
  task automatic every_set_age_round(int set);
    int ids [4];
    int first, second;
    int earlier [PORTS];
    int cleans, named;

    for (int way = 0; way < WAYS; way++) begin
      allocate(0, line_in_set(set), ids[way]);
      owned[0].push_back(ids[way]);
      if (model.allocations[ids[way]].index != 8'({6'(set), 2'(way)}))
        fail($sformatf("ages of set %0d: allocation %0d took entry %h", set, way, model.allocations[ids[way]].index));
    end
    queue_store(0, ids[0], 1, random64());
    wait_quiet();

    for (int p = 0; p < PORTS; p++) earlier[p] = response_log_code[p].size();
    queue_allocation(2, line_in_set(set), first);
    owned[2].push_back(first);
    wait_allocation(first, 600);
    wait_quiet();
    clean_requests_since(set, earlier, cleans, named);
    if (cleans != 1 || named != 2)
      fail($sformatf("ages of set %0d: %0d CLEAN requests after the store to way 0, the last naming way %0d, expected one naming way 2",
                     set, cleans, named));

    for (int p = 0; p < PORTS; p++) earlier[p] = response_log_code[p].size();
    queue_allocation(3, line_in_set(set), second);
    owned[3].push_back(second);
    wait_allocation(second, 600);
    wait_quiet();
    clean_requests_since(set, earlier, cleans, named);
    if (cleans != 1 || named != 1)
      fail($sformatf("ages of set %0d: %0d CLEAN requests after way 2 was taken again, the last naming way %0d, expected one naming way 1",
                     set, cleans, named));
    snoop_all_owned();
  endtask

  // All four ways of a set hold two-bit tag errors and a snoop marks them lost. An allocation into the set
  // must be cancelled without a count or a clean request, and its port must go on with the next allocation.
  task automatic all_lost_case();
    int ids [4];
    int id, other, second;
    int responses_earlier [PORTS];
    int delay;
    counters_baseline();

    // Fill the set with four lines whose tags take two-bit errors
    for (int way = 0; way < WAYS; way++) begin
      allocate_injected(0, line_in_set(ALL_LOST_SET), 32'h3 << (6 * way), ids[way]);
      if (model.allocations[ids[way]].index != 8'({6'(ALL_LOST_SET), 2'(way)}))
        fail($sformatf("lost set: allocation %0d took entry %h", way, model.allocations[ids[way]].index));
    end

    // Lose all four ways at one snoop lookup, then store to one of them from its owner
    snoop(line_in_set(ALL_LOST_SET));
    $display("full_set: store of port 0 to lost entry %h", model.allocations[ids[1]].index);
    queue_store(0, ids[1], 2, random64());
    wait_port_empty(0);
    cycles(10);
    check_counters("four ways lost and a store to one");

    $display("full_set: port 1 allocates into set %0d, then into set %0d", ALL_LOST_SET, ALL_LOST_OTHER_SET);
    for (int p = 0; p < PORTS; p++) responses_earlier[p] = response_log_code[p].size();
    queue_allocation(1, line_in_set(ALL_LOST_SET), id);
    model.allocations[id].cancel_expected = 1;
    queue_allocation(1, line_in_set(ALL_LOST_OTHER_SET), other);
    wait_allocation(id);
    if (model.allocations[id].state == DROPPED) begin
      delay = int'(model.allocations[id].response_cycle - model.allocations[id].beat0_cycle);
      $display("full_set: CANCELLED %0d cycles after beat 0 was accepted", delay);
      if (delay > CANCEL_LIMIT) fail($sformatf("lost set: CANCELLED came %0d cycles after beat 0, expected at most %0d", delay, CANCEL_LIMIT));
    end
    wait_allocation(other);
    for (int p = 0; p < PORTS; p++)
      for (int k = responses_earlier[p]; k < response_log_code[p].size(); k++)
        if (response_log_code[p][k] == CLEAN && response_log_index[p][k][7:2] == ALL_LOST_SET)
          fail($sformatf("lost set: CLEAN for entry %h on port %0d, whose set has no way left to clean", 8'(response_log_index[p][k]), p));

    // Free the port by a reset when it stalls, since nothing else drains it
    if (model.allocations[other].state != GRANTED) begin
      fail($sformatf("lost set: port 1 accepted %0d of the 8 beats of its two allocations and stalls", 8 - port_queue[1].size()));
      reset_clk_domain_start();
      #(RESET_MIN_NS);
      rst_n = 1;
      cycles(20);
      return;
    end

    // Store to the line of the other set and snoop it
    queue_store(1, other, 0, random64());
    queue_store(1, other, 3, random64());
    wait_port_empty(1);
    snoop(model.allocations[other].addr);

    // Cancel an allocation into the set from every other port as well
    for (int p = 0; p < PORTS; p++) begin
      if (p == 1) continue;
      $display("full_set: port %0d allocates into set %0d", p, ALL_LOST_SET);
      queue_allocation(p, line_in_set(ALL_LOST_SET), second);
      model.allocations[second].cancel_expected = 1;
      wait_allocation(second);
      if (model.allocations[second].state != DROPPED)
        fail($sformatf("lost set: allocation of port %0d into set %0d was not cancelled", p, ALL_LOST_SET));
    end

    $display("full_set: lines of set %0d still answer poison 1111", ALL_LOST_SET);
    snoop(model.allocations[id].addr);
    snoop(model.allocations[ids[2]].addr);
    snoop(line_in_set(ALL_LOST_SET));
    check_counters("allocation into a set of lost ways");
  endtask

  // Broken ordering contract
  task automatic test_contract();
    int ids [4];
    int first, second, id;
    bit [31:0] addr;
    counters_baseline();

    $display("contract: two ways hold one line");
    for (int trial = 0; trial < 3; trial++) begin
      addr = line_in_set(30 + trial);
      allocate(trial, addr, first);
      queue_store(trial, first, 1, random64());
      allocate(trial + 1, addr, second);
      wait_quiet();
      snoop(addr);
      allocate(3, line_in_set(30 + trial), id);
      if (model.allocations[id].index[1:0] != 0) fail("ways of a multiple match were not released");
      queue_store(trial, first, 0, random64());
      queue_store(trial + 1, second, 0, random64());
      wait_quiet();
      snoop(model.allocations[id].addr);
    end

    $display("contract: snoop meets an uncorrectable tag");
    allocate_injected(0, line_in_set(34), 32'h0010_0400, id);
    snoop(model.allocations[id].addr);
    snoop(line_in_set(34));
    allocate_injected(1, line_in_set(35), 32'h0000_0003, id);
    snoop(line_in_set(35));
    snoop(model.allocations[id].addr);

    $display("contract: snoop of a line whose allocation has no way");
    clean_auto = 0;
    fill_set(36, '{1, 2, 3, 1}, ids);
    addr = line_in_set(36);
    queue_allocation(0, addr, id);
    cycles(30);
    snoop_queue.push_back(addr);
    wait_quiet();
    if (model.allocations[id].state != DROPPED) fail("allocation without a way was not cancelled");
    forget_line(2, model.allocations[ids[1]].index);
    snoop(model.allocations[ids[1]].addr);
    allocate(0, line_in_set(36), id);
    if (model.allocations[id].index != 8'({6'd36, 2'd1})) fail($sformatf("allocation after the cancel took entry %h", model.allocations[id].index));
    owned[0].push_back(id);
    clean_auto = 1;
    snoop_all_owned();

    $display("contract: owner stores accepted after the snoop");
    for (int offset = 1; offset <= 6; offset++) begin
      longint snoops_earlier;
      addr = line_in_set(40 + offset);
      allocate(offset % PORTS, addr, id);
      wait_quiet();
      snoops_earlier = snoops_accepted;
      snoop_queue.push_back(addr);
      while (snoops_accepted == snoops_earlier) @(tick);
      cycles(offset - 1);
      queue_store(offset % PORTS, id, offset % 4, random64());
      wait_quiet();
    end
    check_counters("contract");

    // The rows left unwritten hold whatever the SRAM had, so their counts are not known
    $display("contract: snoop of an allocation with two beats still to come");
    counter_exact[DATA_CORRECTED] = 0;
    counter_exact[DATA_UNCORRECTABLE] = 0;
    for (int trial = 0; trial < 5; trial++) begin
      bit [3:0][63:0] values;
      int p = trial % PORTS;
      longint snoops_earlier;
      addr = line_in_set(50 + trial);
      for (int dw = 0; dw < 4; dw++) values[dw] = random64();
      id = model.new_allocation(p, addr, values);
      for (int dw = 0; dw < 2; dw++) port_queue[p].push_back('{1'b1, 2'(dw), addr, 8'd0, values[dw], id});
      wait_allocation(id);
      snoops_earlier = snoops_accepted;
      snoop_queue.push_back(addr);
      while (snoops_accepted == snoops_earlier) @(tick);
      cycles(trial);
      for (int dw = 2; dw < 4; dw++) port_queue[p].push_back('{1'b1, 2'(dw), addr, 8'd0, values[dw], id});
      wait_quiet();
    end
    check_counters("partial allocation");

    // A stale row that holds a good code word shows a missing beat only through the port's poison
    $display("contract: partial allocation over a row written before, late beats on every port");
    counters_baseline();
    for (int trial = 0; trial < 8; trial++) begin
      bit [3:0][63:0] values;
      int p = trial % PORTS;
      int earlier;
      longint snoops_earlier;
      allocate(p, line_in_set(56 + trial % 8), earlier);
      wait_quiet();
      snoop(model.allocations[earlier].addr);
      addr = line_in_set(56 + trial % 8);
      for (int dw = 0; dw < 4; dw++) values[dw] = random64();
      id = model.new_allocation(p, addr, values);
      for (int dw = 0; dw < 2; dw++) port_queue[p].push_back('{1'b1, 2'(dw), addr, 8'd0, values[dw], id});
      wait_allocation(id);
      if (model.allocations[id].index != model.allocations[earlier].index)
        fail($sformatf("partial allocation took entry %h, expected %h", model.allocations[id].index, model.allocations[earlier].index));
      snoops_earlier = snoops_accepted;
      snoop_queue.push_back(addr);
      while (snoops_accepted == snoops_earlier) @(tick);
      cycles(trial);
      for (int dw = 2; dw < 4; dw++) port_queue[p].push_back('{1'b1, 2'(dw), addr, 8'd0, values[dw], id});
      wait_quiet();
    end
    check_counters("partial allocation over a written row");
  endtask

  // Register ring
  task automatic ring_pass(bit write, bit [3:0] node, bit done, bit [7:0] addr, bit [31:0] value);
    bit [31:0] unused;
    ring_access(write, addr, value, unused, node, done);
  endtask

  task automatic test_ring();
    bit [7:0] frame_in [6];
    bit [7:0] frame_out [6];
    int received;
    int values [COUNTERS];
    bit [7:0] unknown [6] = '{8'h1C, 8'h3C, 8'h40, 8'h80, 8'hFF, 8'h05};
    counters_baseline();

    $display("ring: settings read back");
    ring_write(REG_SCRUB_INTERVAL, 32'hFFFF_1234);
    expect_register(REG_SCRUB_INTERVAL, 32'h0000_1234);
    ring_write(REG_INJECT_DATA_LO, 32'hA5A5_0F0F);
    ring_write(REG_INJECT_DATA_HI, 32'h5A5A_F0F0);
    ring_write(REG_INJECT_CHECK, 32'hFFFF_FFFF);
    ring_write(REG_INJECT_TAG, 32'hFFFF_FFFE);
    expect_register(REG_INJECT_DATA_LO, 32'hA5A5_0F0F);
    expect_register(REG_INJECT_DATA_HI, 32'h5A5A_F0F0);
    expect_register(REG_INJECT_CHECK, 32'h0000_FFFF);
    expect_register(REG_INJECT_TAG, 32'hFFFF_FFFE);
    expect_register(REG_INJECT_CONTROL, 32'h0);

    $display("ring: unknown addresses read zero and ignore writes");
    foreach (unknown[i]) begin
      ring_write(unknown[i], 32'hFFFF_FFFF);
      expect_register(unknown[i], 32'h0);
    end
    expect_register(REG_SCRUB_INTERVAL, 32'h0000_1234);
    expect_register(REG_INJECT_DATA_LO, 32'hA5A5_0F0F);
    expect_register(REG_INJECT_TAG, 32'hFFFF_FFFE);

    $display("ring: frames for other nodes and frames already done pass unchanged");
    ring_pass(1, 4'd3, 0, REG_SCRUB_INTERVAL, 32'h0000_0077);
    ring_pass(0, 4'd6, 0, REG_ID, 32'h1234_5678);
    ring_pass(1, NODE, 1, REG_SCRUB_INTERVAL, 32'h0000_0055);
    ring_pass(0, NODE, 1, REG_ID, 32'h8765_4321);
    ring_pass(0, 4'd15, 0, REG_ID, 32'h0);
    expect_register(REG_SCRUB_INTERVAL, 32'h0000_1234);

    $display("ring: partial frame is passed and not acted on");
    frame_in = '{8'h85, REG_SCRUB_INTERVAL, 8'h99, 8'h00, 8'h00, 8'h00};
    ring_frame(frame_in, 5, frame_out, received);
    if (received != 5) fail($sformatf("partial frame came back with %0d bytes", received));
    if (frame_out[0] !== 8'hC5) fail($sformatf("partial frame header left as %h", frame_out[0]));
    for (int i = 1; i < 5 && i < received; i++)
      if (frame_out[i] !== frame_in[i]) fail($sformatf("partial write frame byte %0d changed to %h", i, frame_out[i]));
    expect_register(REG_SCRUB_INTERVAL, 32'h0000_1234);
    frame_in = '{8'h05, REG_SCRUB_INTERVAL, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_frame(frame_in, 4, frame_out, received);
    if (received != 4 || frame_out[0] !== 8'h45 || frame_out[2] !== 8'h34 || frame_out[3] !== 8'h12)
      fail($sformatf("partial read frame came back as %h %h %h %h", frame_out[0], frame_out[1], frame_out[2], frame_out[3]));

    $display("ring: frames back to back");
    begin
      bit [7:0] pair_in [6];
      bit [7:0] pair_out [6];
      bit [31:0] id;
      // Send a read of ID with no gap after a write of SCRUB_INTERVAL
      frame_in = '{8'h85, REG_SCRUB_INTERVAL, 8'h21, 8'h43, 8'h00, 8'h00};
      for (int i = 0; i < 6; i++) begin
        @(negedge ring_clk);
        if (i > 0 && ring_out_valid !== 1'b1) fail("back-to-back frame byte lost");
        ring_in_valid = 1;
        ring_in_data = frame_in[i];
      end
      pair_in = '{8'h05, REG_ID, 8'h00, 8'h00, 8'h00, 8'h00};
      ring_frame(pair_in, 6, pair_out, received);
      id = {pair_out[5], pair_out[4], pair_out[3], pair_out[2]};
      if (received != 6 || pair_out[0] !== 8'h45 || (id !== ID_BASE && id !== ID_FINAL))
        fail($sformatf("read after a frame with no gap gave header %h and %h", pair_out[0], id));
      expect_register(REG_SCRUB_INTERVAL, 32'h0000_4321);
    end

    $display("ring: protocol error counter and its clear");
    ring_write(REG_SCRUB_INTERVAL, 32'h0);
    for (int k = 0; k < 3; k++) begin
      port_queue[k].push_back('{1'b0, 2'(k), 32'd0, 8'(9 + k), random64(), -1});
    end
    wait_quiet();
    check_counters("stores to free entries");
    ring_write(REG_COUNTER_BASE + 8'(4 * PROTOCOL_ERRORS), 32'hFFFF_FFFF);
    counter_baseline[PROTOCOL_ERRORS] = 0;
    model.expected_counts[PROTOCOL_ERRORS] = 0;
    check_counters("counter clear");

    $display("ring: injection control reads the armed state");
    ring_write(REG_INJECT_DATA_LO, 32'h0);
    ring_write(REG_INJECT_DATA_HI, 32'h0);
    ring_write(REG_INJECT_CHECK, 32'h0);
    ring_write(REG_INJECT_TAG, 32'h0);
    ring_write(REG_INJECT_CONTROL, 32'd1);
    wait_injection_state(2'b01);
    ring_write(REG_INJECT_CONTROL, 32'd2);
    wait_injection_state(2'b11);
    begin
      int id;
      allocate(0, line_in_set(7), id);
      wait_quiet();
      wait_injection_state(2'b00);
      snoop(model.allocations[id].addr);
    end
    check_counters("ring");
  endtask

  // Accesses presented in the first cycle after the clk reset ends
  task automatic first_accesses(string label);
    int ids [PORTS];
    bit [31:0] miss = line_in_set(50);
    for (int p = 0; p < PORTS; p++) queue_allocation(p, line_in_set(48 + p), ids[p]);
    snoop_queue.push_back(miss);
    wait (rst_n);
    @(tick);
    cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() > 0) fail($sformatf("%s: port %0d not ready after reset", label, p));
      if (model.allocations[ids[p]].state == GRANTED && model.allocations[ids[p]].index[1:0] != 0)
        fail($sformatf("%s: entry %h taken after reset, way 0 expected", label, model.allocations[ids[p]].index));
      owned[p].push_back(ids[p]);
    end
    wait_quiet();
    snoop_all_owned();
  endtask

  task automatic reset_clk_domain_start();
    @(negedge clk);
    #(period_ns / 3.0);
    rst_n = 0;
    forget_traffic();
  endtask

  task automatic first_accesses_during(real length_ns);
    fork
      begin
        #(length_ns);
        rst_n = 1;
      end
      first_accesses("clk reset");
    join
  endtask

  task automatic test_reset_alone();
    int values [COUNTERS];
    int id;
    bit [31:0] addr;

    $display("reset_alone: clk reset in mid-traffic, settings written during it");
    ring_write(REG_SCRUB_INTERVAL, 32'd9);
    workload_mode = 1;
    cycles(400);
    workload_mode = 0;
    reset_clk_domain_start();
    fork
      begin
        #(RESET_MIN_NS);
        rst_n = 1;
      end
      ring_write(REG_INJECT_DATA_LO, 32'h0000_0010);
      first_accesses("clk reset");
    join
    counters_baseline();
    for (int k = 0; k < COUNTERS; k++)
      if (counter_baseline[k] != 0) fail($sformatf("counter %0d reads %0d after the clk reset", k, counter_baseline[k]));
    expect_register(REG_SCRUB_INTERVAL, 32'd9);
    ring_write(REG_SCRUB_INTERVAL, 32'd0);
    addr = line_in_set(5);
    allocate(1, addr, id);
    wait_quiet();
    ring_write(REG_INJECT_CONTROL, 32'd1);
    wait_injection_state(2'b01);
    queue_store(1, id, 1, random64());
    wait_quiet();
    model.inject_data(model.allocations[id].index, 1, 64'h10, 16'h0);
    wait_injection_state(2'b00);
    snoop(addr);
    check_counters("setting written during the clk reset");

    $display("reset_alone: counters read zero while the clk domain is in reset");
    begin
      addr = line_in_set(6);
      allocate(2, addr, id);
      wait_quiet();
      store_injected(2, id, 0, 64'h1, 16'h0);
      snoop(addr);
      check_counters("before the counter reset");
      reset_clk_domain_start();
      #(RESET_MIN_NS + COUNTER_AGE_NS);
      read_counters(values);
      foreach (values[k]) if (values[k] != 0) fail($sformatf("counter %0d reads %0d during the clk reset", k, values[k]));
      first_accesses_during(0.0);
      counters_baseline();
    end

    $display("reset_alone: ring reset in mid-traffic and mid-frame");
    ring_write(REG_SCRUB_INTERVAL, 32'd7);
    workload_mode = 1;
    cycles(200);
    fork
      begin
        bit [7:0] frame_in [6];
        bit [7:0] frame_out [6];
        int received;
        frame_in = '{8'h05, REG_ID, 8'h00, 8'h00, 8'h00, 8'h00};
        ring_frame(frame_in, 6, frame_out, received);
      end
      begin
        repeat (2) @(negedge ring_clk);
        reset_ring_domain(RESET_MIN_NS);
      end
    join
    cycles(300);
    workload_mode = 0;
    wait_quiet(5000);
    expect_register(REG_SCRUB_INTERVAL, 32'h0);

    $display("reset_alone: ring reset disarms armed injections");
    ring_write(REG_INJECT_DATA_LO, 32'h0000_0003);
    ring_write(REG_INJECT_TAG, 32'h0000_0003);
    ring_write(REG_INJECT_CONTROL, 32'd3);
    wait_injection_state(2'b11);
    reset_ring_domain(RESET_MIN_NS);
    workload_mode = 1;
    cycles(300);

    $display("reset_alone: frame in the first cycle after the ring reset");
    fork
      begin
        reset_ring_domain(RESET_MIN_NS);
      end
      begin
        bit [7:0] frame_in [6];
        bit [7:0] frame_out [6];
        int received;
        bit [31:0] value;
        @(posedge ring_rst_n);
        ring_monitor_enabled = 0;
        frame_in = '{8'h85, REG_SCRUB_INTERVAL, 8'h33, 8'h00, 8'h00, 8'h00};
        ring_frame(frame_in, 6, frame_out, received);
        ring_monitor_enabled = 1;
        repeat (3) @(negedge ring_clk);
        ring_read(REG_SCRUB_INTERVAL, value);
        if (value !== 32'h33 && value !== 32'h0) fail($sformatf("SCRUB_INTERVAL reads %h after a frame at the ring reset release", value));
      end
    join
    workload_mode = 0;
    wait_quiet(5000);
    expect_register(REG_INJECT_DATA_LO, 32'h0);
    expect_register(REG_INJECT_TAG, 32'h0);
    expect_register(REG_INJECT_CONTROL, 32'h0);

    $display("reset_alone: injections disarmed by the ring reset stay disarmed");
    ring_write(REG_SCRUB_INTERVAL, 32'd0);
    ring_write(REG_INJECT_DATA_LO, 32'h0000_0300);
    ring_write(REG_INJECT_TAG, 32'h0000_0300);
    workload_mode = 1;
    cycles(400);
    workload_mode = 0;
    wait_quiet(5000);
    snoop_all_owned();
    ring_write(REG_INJECT_DATA_LO, 32'h0);
    ring_write(REG_INJECT_TAG, 32'h0);
    check_counters("ring reset");

    // Hold the ring reset past the interval, so a scrubber still running on the old setting fixes the error
    $display("reset_alone: scrubber stops for the whole of a ring reset, counters go on");
    begin
      int free_entry = 0;
      addr = line_in_set(12);
      allocate(0, addr, id);
      wait_quiet();
      store_injected(0, id, 3, 64'h0000_0000_0080_0000, 16'h0);
      while (model.held[free_entry]) free_entry++;
      ring_write(REG_SCRUB_INTERVAL, 32'd600);
      repeat (10) @(negedge ring_clk);
      fork
        reset_ring_domain(1200 * period_ns);
        begin
          cycles(100);
          port_queue[2].push_back('{1'b0, 2'd1, 32'd0, 8'(free_entry), random64(), -1});
        end
      join
      repeat (6) @(negedge ring_clk);
      expect_register(REG_SCRUB_INTERVAL, 32'h0);
      cycles(900);
      snoop(addr);
    end
    check_counters("long ring reset");

    // A ring reset returns every clear toggle to zero, which must not reach the counters as a clear
    $display("reset_alone: counters cleared once keep their counts through a ring reset");
    begin
      int values [COUNTERS];
      for (int k = 0; k < COUNTERS; k++) ring_write(REG_COUNTER_BASE + 8'(4 * k), $urandom());
      counters_baseline();
      foreach (counter_baseline[k]) if (counter_baseline[k] != 0) fail($sformatf("counter %0d reads %0d after its clear", k, counter_baseline[k]));

      addr = line_in_set(13);
      allocate(1, addr, id);
      wait_quiet();
      store_injected(1, id, 0, 64'h4, 16'h0);
      snoop(addr);
      allocate_injected(2, line_in_set(14), 32'h0000_0100, id);
      snoop(model.allocations[id].addr);
      allocate_injected(3, line_in_set(15), 32'h0000_0003, id);
      snoop(line_in_set(15));
      port_queue[0].push_back('{1'b0, 2'd2, 32'd0, 8'({6'd17, 2'd3}), random64(), -1});
      wait_quiet();

      addr = line_in_set(16);
      allocate(0, addr, id);
      wait_quiet();
      store_injected(0, id, 1, 64'h100, 16'h0);
      store_injected(0, id, 3, 64'h0000_0000_0001_0001, 16'h0);
      ring_write(REG_SCRUB_INTERVAL, SHORTEST_SCRUB_INTERVAL);
      cycles(800);
      ring_write(REG_SCRUB_INTERVAL, 0);
      model.single[model.allocations[id].index][1] = 0;
      model.expected_counts[SCRUB_CORRECTED]++;
      model.expected_counts[SCRUB_UNCORRECTABLE]++;
      snoop(addr);
      check_counters("counts after the clears");
      #(COUNTER_AGE_NS);
      read_counters(values);
      foreach (values[k]) if (values[k] == 0) fail($sformatf("counter %0d did not count after its clear", k));

      counters_baseline();
      reset_ring_domain(RESET_MIN_NS);
      repeat (6) @(negedge ring_clk);
      check_counters("ring reset after the clears");
    end
  endtask

  task automatic test_reset_both();
    for (int trial = 0; trial < 3; trial++) begin
      int length = $urandom_range(100, 700);
      real skew = real'($urandom_range(0, 40));
      $display("reset_both: trial %0d, %0d cycles of traffic from a random start", trial, length);
      ring_write(REG_SCRUB_INTERVAL, $urandom_range(1, 20));
      ring_write(REG_INJECT_DATA_LO, $urandom());
      ring_write(REG_INJECT_CHECK, $urandom());
      ring_write(REG_INJECT_TAG, $urandom());
      workload_mode = 1;
      rsp_ready_mode = 1;
      cycles(length);
      workload_mode = 0;
      rsp_ready_mode = 0;
      #(real'($urandom_range(0, 7000)) / 1000.0);
      rst_n = 0;
      forget_traffic();
      #(skew);
      ring_rst_n = 0;
      fork
        begin
          #(RESET_MIN_NS);
          ring_rst_n = 1;
          ring_mute_until = ring_cycle + 3;
        end
        begin
          #(RESET_MIN_NS + skew / 2.0);
          rst_n = 1;
        end
        first_accesses("both resets");
      join
      expect_register(REG_SCRUB_INTERVAL, 32'h0);
      expect_register(REG_INJECT_DATA_LO, 32'h0);
      expect_register(REG_INJECT_CHECK, 32'h0);
      expect_register(REG_INJECT_TAG, 32'h0);
      expect_register(REG_INJECT_CONTROL, 32'h0);
      counters_baseline();
      for (int k = 0; k < COUNTERS; k++)
        if (counter_baseline[k] != 0) fail($sformatf("counter %0d reads %0d after both resets", k, counter_baseline[k]));
      workload_mode = 1;
      cycles(300);
      workload_mode = 0;
      wait_quiet(5000);
      snoop_all_owned();
      check_counters("both resets");
    end
  endtask

  // Resets asserted in each cycle of a ring-to-clk setting transfer
  task automatic crossing_trial(bit ring_side, int offset);
    int id;
    bit [31:0] addr = line_in_set(offset % SETS);
    bit [63:0] mask = offset % 2 == 0 ? 64'h0000_0000_0000_0101 << (offset % 50) : 64'h0;
    bit [7:0] frame_in [6];
    bit [7:0] frame_out [6];
    int received;
    frame_in = '{8'h85, REG_INJECT_DATA_LO, mask[7:0], mask[15:8], mask[23:16], mask[31:24]};
    ring_write(REG_INJECT_DATA_HI, mask[63:32]);
    fork
      ring_frame(frame_in, 6, frame_out, received);
      begin
        repeat (7) @(posedge ring_clk);
        repeat (offset) @(posedge clk);
        #(period_ns / 4.0);
        if (ring_side) reset_ring_domain(RESET_MIN_NS);
        else begin
          rst_n = 0;
          forget_traffic();
          #(RESET_MIN_NS);
          rst_n = 1;
        end
      end
    join
    repeat (6) @(negedge ring_clk);
    if (ring_side) mask = 0;
    allocate(offset % PORTS, addr, id);
    wait_quiet();
    ring_write(REG_INJECT_CONTROL, 32'd1);
    wait_injection_state(2'b01);
    queue_store(offset % PORTS, id, 3, random64());
    wait_quiet();
    model.inject_data(model.allocations[id].index, 3, mask, 16'h0);
    wait_injection_state(2'b00);
    snoop(addr);
  endtask

  task automatic test_reset_crossing();
    $display("reset_crossing: clk reset in each cycle of a setting transfer");
    for (int offset = 0; offset < 40; offset++) crossing_trial(0, offset);
    counters_baseline();
    $display("reset_crossing: ring reset in each cycle of a setting transfer");
    for (int offset = 0; offset < 40; offset++) crossing_trial(1, offset);
    check_counters("reset_crossing");

    $display("reset_crossing: injection armed by a frame that ends %0.0f to %0.0f ns after rst_n falls",
             ARM_FIRST_NS, ARM_FIRST_NS + (ARM_OFFSETS - 1) * ARM_STEP_NS);
    for (int tag = 0; tag < 2; tag++)
      for (int k = 0; k < ARM_OFFSETS; k++) arm_in_reset_trial(tag, k);
  endtask

  // Send a write of INJECT_CONTROL whose sixth byte arrives offset ns after rst_n falls, and hold rst_n low
  // for ARM_RESET_NS. The injection must read armed after the reset and land on the next doubleword or
  // tag way written. A data injection is checked on beat 0 alone, which is then the only doubleword written.
  task automatic arm_in_reset_trial(bit tag, int k);
    real offset = ARM_FIRST_NS + k * ARM_STEP_NS;
    int p = k % PORTS;
    bit [31:0] mask = 32'h1 << ((7 * k + 3 * int'(tag)) % 32);
    bit [1:0] wanted = tag ? 2'b10 : 2'b01;
    string kind = tag ? "tag" : "data";
    string label = $sformatf("%s arm %0.0f ns into rst_n", kind, offset);
    bit [31:0] armed;
    bit [31:0] addr = line_in_set(ARM_SET);
    bit [3:0][63:0] values;
    real released;
    int id;

    // Set the masks while the clk domain runs
    ring_write(REG_INJECT_DATA_LO, tag ? 32'h0 : mask);
    ring_write(REG_INJECT_DATA_HI, 32'h0);
    ring_write(REG_INJECT_CHECK, 32'h0);
    ring_write(REG_INJECT_TAG, tag ? mask : 32'h0);
    expect_register(REG_INJECT_CONTROL, 32'h0);

    // Both branches start at the same ring_clk falling edge, and the sixth byte is sampled 5.5 periods later
    fork
      ring_write(REG_INJECT_CONTROL, {30'd0, wanted});
      begin
        @(negedge ring_clk);
        #(5.5 * RING_PERIOD_NS - offset);
        rst_n = 0;
        forget_traffic();
        #(ARM_RESET_NS);
        rst_n = 1;
        released = $realtime;
      end
    join

    // Read the armed state 2 us after the release
    #(released + ARM_READ_NS - $realtime);
    ring_read(REG_INJECT_CONTROL, armed);
    $display("reset_crossing: %s, INJECT_CONTROL reads %b after the reset", label, armed[1:0]);
    if (armed[1:0] !== wanted)
      fail($sformatf("%s: INJECT_CONTROL reads %b 2 us after rst_n rises, expected %b", label, armed[1:0], wanted));
    counters_baseline();

    // Write the next tag way, or the next doubleword alone
    if (tag) begin
      allocate(p, addr, id);
      wait_quiet();
      model.inject_tag(model.allocations[id].index, mask);
    end else begin
      for (int dw = 0; dw < 4; dw++) values[dw] = random64();
      id = model.new_allocation(p, addr, values);
      port_queue[p].push_back('{1'b1, 2'd0, addr, 8'd0, values[0], id});
      wait_allocation(id);
      cycles(10);
      model.inject_data(model.allocations[id].index, 0, {32'h0, mask}, 16'h0);
      for (int dw = 1; dw < 4; dw++) port_queue[p].push_back('{1'b1, 2'(dw), addr, 8'd0, values[dw], id});
      wait_quiet();
    end
    wait_injection_state(2'b00);
    snoop(addr);
    check_counters(label);
  endtask

  // Test selection
  task automatic run_test();
    $display("test %s starts, clk period %0.3f ns", test_name, period_ns);
    #(RESET_MIN_NS + 113.0);
    ring_rst_n = 1;
    #(17.0);
    rst_n = 1;
    ring_mute_until = ring_cycle + 3;
    cycles(10);
    clk_in_reset = 0;
    read_revision();
    case (test_name)
      "workload": test_workload();
      "ordering": test_ordering();
      "ecc": test_ecc();
      "scrub": test_scrub();
      "scrub_ways": test_scrub_ways();
      "scrub_drop": test_scrub_drop();
      "full_set": test_full_set();
      "contract": test_contract();
      "ring": test_ring();
      "reset_alone": test_reset_alone();
      "reset_both": test_reset_both();
      "reset_crossing": test_reset_crossing();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  // Summary and verdict
  task automatic finish_run();
    if (latency_max >= 0) $display("FIGURE uncontended_snoop_latency_cycles %0d", latency_max);
    if (final_revision) begin
      if (clean_latency_max >= 0)
        $display("clean cycle: %0d CLEAN requests checked, %0d skipped, longest %0d cycles after beat 0 with %s waiting",
                 cleans_checked, cleans_skipped, clean_latency_max, other_ports(clean_latency_ports));
      else
        $display("clean cycle: %0d CLEAN requests checked, %0d skipped", cleans_checked, cleans_skipped);
      if (test_name == "full_set" && cleans_checked == 0) fail("no CLEAN request had a known start, so the clean cycle went unchecked");
    end
    errors += model.errors;
    $display("test %s: %0d snoop responses, %0d update beats, %0d ring frames, %0d mismatches",
             test_name, snoop_responses, beats_accepted, ring_frames, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog expired");
    finish_run();
  end

  initial begin
    int seed = 1;
    for (int p = 0; p < PORTS; p++) begin
      upd_req_valid[p] = 0;
      upd_req_alloc[p] = 0;
      upd_req_dw[p] = 0;
      upd_req_addr[p] = 0;
      upd_req_index[p] = 0;
      upd_req_data[p] = 0;
      port_presented[p] = 0;
      port_paused[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
    void'($urandom(seed));
    clear_clean_sets();
    run_test();
    finish_run();
  end

endmodule
