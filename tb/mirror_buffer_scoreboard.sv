// Mirror buffer scoreboard

package mirror_buffer_scoreboard;

  localparam int PORTS = 4;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int ENTRIES = 256;
  localparam int COUNTERS = 7;

  // Response codes
  localparam logic [1:0] ALLOCATED = 2'd0;
  localparam logic [1:0] CANCELLED = 2'd1;
  localparam logic [1:0] CLEAN = 2'd2;

  // Ring node and registers
  localparam logic [3:0] NODE = 4'd5;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRUB_INTERVAL = 8'h04;
  localparam logic [7:0] REG_INJECT_DATA_LO = 8'h08;
  localparam logic [7:0] REG_INJECT_DATA_HI = 8'h0C;
  localparam logic [7:0] REG_INJECT_CHECK = 8'h10;
  localparam logic [7:0] REG_INJECT_TAG = 8'h14;
  localparam logic [7:0] REG_INJECT_CONTROL = 8'h18;
  localparam logic [7:0] REG_COUNTER_BASE = 8'h20;
  localparam logic [31:0] ID_BASE = 32'h4D42_0001;
  localparam logic [31:0] ID_FINAL = 32'h4D42_0002;

  // Counter numbers
  localparam int DATA_CORRECTED = 0;
  localparam int DATA_UNCORRECTABLE = 1;
  localparam int TAG_CORRECTED = 2;
  localparam int TAG_UNCORRECTABLE = 3;
  localparam int SCRUB_CORRECTED = 4;
  localparam int SCRUB_UNCORRECTABLE = 5;
  localparam int PROTOCOL_ERRORS = 6;

  // Allocation states
  localparam int WAITING = 0;
  localparam int GRANTED = 1;
  localparam int DROPPED = 2;

  typedef struct {
    bit alloc;
    bit [1:0] dw;
    bit [31:0] addr;
    bit [7:0] index;
    bit [63:0] data;
    int allocation;
  } beat_t;

  typedef struct {
    int port;
    bit [31:0] addr;
    bit [3:0][63:0] data;
    int beats_accepted;
    longint beat0_cycle;
    int state;
    bit [7:0] index;
    longint response_cycle;
    bit cancel_expected;
  } allocation_t;

  typedef struct {
    bit [31:0] addr;
    longint accept_cycle;
    bit checked;
    bit hit;
    bit [255:0] data;
    bit [3:0] poison;
    bit [255:0] releases;
    int cancel;
    int pending;
    bit zero_data;
  } expect_t;

  typedef struct {
    int port;
    bit [7:0] index;
    longint beat0_cycle;
    longint response_cycle;
  } choice_t;

  function automatic int count_ones(bit [63:0] value);
    int total = 0;
    for (int i = 0; i < 64; i++) total += value[i];
    return total;
  endfunction

  class mirror_model;
    // Entry state
    bit held [ENTRIES];
    bit releasing [ENTRIES];
    int owner [ENTRIES];
    bit [31:0] line [ENTRIES];
    bit [63:0] data [ENTRIES][4];
    bit poison [ENTRIES][4];
    bit single [ENTRIES][4];
    bit filled [ENTRIES][4];
    bit tag_single [ENTRIES];
    bit tag_bad [ENTRIES];
    bit lost_counted [ENTRIES];
    longint released_at [ENTRIES];
    longint granted_at [ENTRIES];
    longint releasing_since [ENTRIES];
    bit [2:0] age [SETS];

    // Requests in flight
    expect_t outstanding [$];
    allocation_t allocations [$];
    choice_t choices [$];
    int clean_outstanding [SETS];

    // Expected counter increments, exact unless the scrubber runs
    int expected_counts [COUNTERS];
    bit final_revision;
    int errors;
    longint now;

    function new();
      reset();
    endfunction

    function void reset();
      for (int e = 0; e < ENTRIES; e++) begin
        held[e] = 0;
        releasing[e] = 0;
        owner[e] = 0;
        line[e] = 0;
        tag_single[e] = 0;
        tag_bad[e] = 0;
        lost_counted[e] = 0;
        released_at[e] = -1000;
        granted_at[e] = -1000;
        releasing_since[e] = -1000;
        for (int dw = 0; dw < 4; dw++) begin
          data[e][dw] = 0;
          poison[e][dw] = 0;
          single[e][dw] = 0;
          filled[e][dw] = 0;
        end
      end
      for (int s = 0; s < SETS; s++) begin
        clean_outstanding[s] = -1;
        age[s] = 0;
      end
      outstanding.delete();
      for (int k = 0; k < COUNTERS; k++) expected_counts[k] = 0;
      for (int i = 0; i < allocations.size(); i++)
        if (allocations[i].state == WAITING) allocations[i].state = DROPPED;
      choices.delete();
    endfunction

    function void fail(string message);
      errors++;
      $display("MISMATCH cycle %0d: %s", now, message);
    endfunction

    // Allocation bookkeeping
    function int new_allocation(int port, bit [31:0] addr, bit [3:0][63:0] values);
      allocation_t allocation;
      allocation.port = port;
      allocation.addr = addr;
      allocation.data = values;
      allocation.beats_accepted = 0;
      allocation.beat0_cycle = -1;
      allocation.state = WAITING;
      allocation.index = 0;
      allocation.response_cycle = -1;
      allocation.cancel_expected = 0;
      allocations.push_back(allocation);
      return allocations.size() - 1;
    endfunction

    function int set_load(int set);
      int total = 0;
      for (int way = 0; way < WAYS; way++)
        if (held[set * 4 + way]) total++;
      for (int i = 0; i < allocations.size(); i++)
        if (allocations[i].state == WAITING && allocations[i].addr[5:0] == set) total++;
      return total;
    endfunction

    function bit set_has_bad_tag(int set);
      for (int way = 0; way < WAYS; way++)
        if (held[set * 4 + way] && tag_bad[set * 4 + way]) return 1;
      return 0;
    endfunction

    function int entry_of_line(bit [31:0] addr);
      for (int way = 0; way < WAYS; way++) begin
        int e = addr[5:0] * 4 + way;
        if (held[e] && !releasing[e] && !tag_bad[e] && line[e] == addr) return e;
      end
      return -1;
    endfunction

    function bit line_busy(bit [31:0] addr);
      for (int way = 0; way < WAYS; way++) begin
        int e = addr[5:0] * 4 + way;
        if (held[e] && line[e] == addr) return 1;
      end
      for (int i = 0; i < allocations.size(); i++)
        if (allocations[i].state == WAITING && allocations[i].addr == addr) return 1;
      return 0;
    endfunction

    // Accepted update beats
    function void beat_accepted(int port, beat_t beat, longint cycle);
      if (beat.alloc) begin
        allocation_t allocation = allocations[beat.allocation];
        int e = allocation.index;
        if (beat.dw == 0) allocations[beat.allocation].beat0_cycle = cycle;
        allocations[beat.allocation].beats_accepted++;
        if (allocation.state != GRANTED) return;
        if (held[e] && !releasing[e] && line[e] == allocation.addr) filled[e][beat.dw] = 1;
        else if (held[e] && releasing[e] && line[e] == allocation.addr && cycle - releasing_since[e] <= 3) merge_into_snoop(beat, e);
        else expected_counts[PROTOCOL_ERRORS]++;
        return;
      end
      if (held[beat.index] && !releasing[beat.index] && owner[beat.index] == port) begin
        data[beat.index][beat.dw] = beat.data;
        poison[beat.index][beat.dw] = 0;
        single[beat.index][beat.dw] = 0;
        touch(beat.index);
      end else if (held[beat.index] && releasing[beat.index] && owner[beat.index] == port
                   && cycle - releasing_since[beat.index] <= 3) begin
        merge_into_snoop(beat, beat.index);
      end else begin
        expected_counts[PROTOCOL_ERRORS]++;
      end
    endfunction

    // A store of the owner accepted by cycle 3 of the snoop replaces its doubleword in the response
    function void merge_into_snoop(beat_t beat, int e);
      for (int i = 0; i < outstanding.size(); i++) begin
        if (outstanding[i].releases[e] && !outstanding[i].zero_data) begin
          if (filled[e][beat.dw] && poison[e][beat.dw]) expected_counts[DATA_UNCORRECTABLE]--;
          else if (filled[e][beat.dw] && single[e][beat.dw]) expected_counts[DATA_CORRECTED]--;
          outstanding[i].data[64 * beat.dw +: 64] = beat.data;
          outstanding[i].poison[beat.dw] = 0;
          data[e][beat.dw] = beat.data;
          poison[e][beat.dw] = 0;
          single[e][beat.dw] = 0;
          filled[e][beat.dw] = 1;
        end
      end
    endfunction

    // Pseudo-LRU age of a set
    function void touch(bit [7:0] index);
      int set = index[7:2];
      case (index[1:0])
        2'd0: begin age[set][0] = 1; age[set][1] = 1; end
        2'd1: begin age[set][0] = 1; age[set][1] = 0; end
        2'd2: begin age[set][0] = 0; age[set][2] = 1; end
        2'd3: begin age[set][0] = 0; age[set][2] = 0; end
      endcase
    endfunction

    function int oldest_way(int set);
      int pairs [2];
      pairs[0] = age[set][0];
      pairs[1] = !age[set][0];
      foreach (pairs[k]) begin
        int first = pairs[k] == 0 ? int'(age[set][1]) : 2 + int'(age[set][2]);
        int partner = first ^ 1;
        if (!lost_counted[set * 4 + first]) return first;
        if (!lost_counted[set * 4 + partner]) return partner;
      end
      return -1;
    endfunction

    // Responses on an update port
    function void response(int port, logic [1:0] code, logic [7:0] index, longint cycle);
      int found = -1;
      if (code == CLEAN) begin
        clean_request(port, index);
        return;
      end
      if (code != ALLOCATED && code != CANCELLED) begin
        fail($sformatf("port %0d response code %0d", port, code));
        return;
      end
      for (int i = 0; i < allocations.size(); i++)
        if (found < 0 && allocations[i].port == port && allocations[i].state == WAITING) found = i;
      if (found < 0) begin
        fail($sformatf("port %0d response %0d with no allocation open", port, code));
        return;
      end
      if (allocations[found].beat0_cycle < 0) begin
        fail($sformatf("port %0d response before beat 0 was accepted", port));
      end
      allocations[found].response_cycle = cycle;
      allocations[found].index = index;
      if (code == CANCELLED) begin
        allocations[found].state = DROPPED;
        if (!allocations[found].cancel_expected)
          fail($sformatf("port %0d allocation of line %h cancelled unexpectedly", port, allocations[found].addr));
        return;
      end
      allocations[found].state = GRANTED;
      if (allocations[found].cancel_expected)
        fail($sformatf("port %0d allocation of line %h granted, CANCELLED expected", port, allocations[found].addr));
      if (index[7:2] != allocations[found].addr[5:0]) begin
        fail($sformatf("port %0d line %h granted entry %h outside its set", port, allocations[found].addr, index));
        return;
      end
      if (held[index]) begin
        fail($sformatf("port %0d line %h granted entry %h, which still holds line %h", port, allocations[found].addr, index, line[index]));
      end
      held[index] = 1;
      releasing[index] = 0;
      owner[index] = port;
      line[index] = allocations[found].addr;
      tag_single[index] = 0;
      tag_bad[index] = 0;
      lost_counted[index] = 0;
      granted_at[index] = cycle;
      touch(index);
      for (int dw = 0; dw < 4; dw++) begin
        data[index][dw] = allocations[found].data[dw];
        poison[index][dw] = 0;
        single[index][dw] = 0;
        filled[index][dw] = allocations[found].beats_accepted > dw;
      end
      choices.push_back('{port, index, allocations[found].beat0_cycle, cycle});
    endfunction

    // Lowest free way, judged a few cycles late so that concurrent grants are seen
    function void check_choices(longint cycle);
      while (choices.size() > 0 && choices[0].response_cycle + 4 <= cycle) begin
        choice_t choice = choices.pop_front();
        for (int way = 0; way < choice.index[1:0]; way++) begin
          int e = {choice.index[7:2], 2'(way)};
          bit free_throughout = !held[e] && released_at[e] < choice.beat0_cycle - 1
                                && (granted_at[e] < choice.beat0_cycle || released_at[e] > granted_at[e]);
          bit taken_meanwhile = granted_at[e] >= choice.beat0_cycle && granted_at[e] <= choice.response_cycle + 4;
          if (free_throughout && !taken_meanwhile)
            fail($sformatf("port %0d granted entry %h while lower way %0d was free", choice.port, choice.index, way));
        end
      end
    endfunction

    // Clean requests, final revision only
    function void clean_request(int port, logic [7:0] index);
      if (!final_revision) begin
        fail($sformatf("CLEAN on port %0d in the base revision", port));
        return;
      end
      if (!held[index] || owner[index] != port)
        fail($sformatf("CLEAN for entry %h on port %0d, which does not own it", index, port));
      if (lost_counted[index])
        fail($sformatf("CLEAN names lost entry %h", index));
      if (clean_outstanding[index[7:2]] >= 0 && clean_outstanding[index[7:2]] != index)
        fail($sformatf("second CLEAN for set %0d while entry %h is outstanding", index[7:2], clean_outstanding[index[7:2]]));
      if (set_load(index[7:2]) <= WAYS)
        fail($sformatf("CLEAN for entry %h while set %0d has no waiting allocation", index, index[7:2]));
      else if (oldest_way(index[7:2]) != int'(index[1:0]))
        fail($sformatf("CLEAN names way %0d of set %0d, the oldest way is %0d", index[1:0], index[7:2], oldest_way(index[7:2])));
      clean_outstanding[index[7:2]] = index;
    endfunction

    // Expected snoop response, taken when the snoop is accepted
    function expect_t snoop_accepted(bit [31:0] addr, longint cycle);
      expect_t result;
      int set = addr[5:0];
      int match_count = 0;
      int match = -1;
      int wayless = -1;
      bit bad_tag = 0;
      result.addr = addr;
      result.accept_cycle = cycle;
      result.checked = 1;
      result.hit = 0;
      result.data = '0;
      result.poison = '0;
      result.releases = '0;
      result.cancel = -1;
      result.pending = -1;
      result.zero_data = 0;
      for (int way = 0; way < WAYS; way++) begin
        int e = set * 4 + way;
        if (held[e] && !releasing[e]) begin
          if (tag_single[e]) expected_counts[TAG_CORRECTED]++;
          if (tag_bad[e]) begin
            bad_tag = 1;
            if (!lost_counted[e]) expected_counts[TAG_UNCORRECTABLE]++;
            lost_counted[e] = 1;
            if (clean_outstanding[set] == e) clean_outstanding[set] = -1;
          end else if (line[e] == addr) begin
            match_count++;
            match = e;
            result.releases[e] = 1;
          end
        end
      end
      for (int i = 0; i < allocations.size(); i++)
        if (allocations[i].state == WAITING && allocations[i].addr == addr && wayless < 0) wayless = i;
      if (match_count == 1) begin
        result.hit = 1;
        for (int dw = 0; dw < 4; dw++) begin
          result.data[64 * dw +: 64] = data[match][dw];
          result.poison[dw] = poison[match][dw] || !filled[match][dw];
          if (!filled[match][dw]) continue;
          if (poison[match][dw]) expected_counts[DATA_UNCORRECTABLE]++;
          else if (single[match][dw]) expected_counts[DATA_CORRECTED]++;
        end
      end else if (match_count > 1) begin
        result.hit = 1;
        result.poison = 4'b1111;
        result.zero_data = 1;
        expected_counts[PROTOCOL_ERRORS]++;
      end else if (wayless >= 0 && allocations[wayless].beats_accepted == 4) begin
        // All four beats accepted means beat 0 has its way, still without a response
        result.hit = 1;
        result.pending = wayless;
        for (int dw = 0; dw < 4; dw++) result.data[64 * dw +: 64] = allocations[wayless].data[dw];
      end else if (wayless >= 0) begin
        result.hit = 1;
        result.poison = 4'b1111;
        result.zero_data = 1;
        if (set_load(set) > WAYS) begin
          allocations[wayless].cancel_expected = 1;
          result.cancel = wayless;
          expected_counts[PROTOCOL_ERRORS]++;
        end else begin
          // The allocation may already own a way that the lookup sees as pending
          result.checked = 0;
        end
      end else if (bad_tag) begin
        result.hit = 1;
        result.poison = 4'b1111;
        result.zero_data = 1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (result.releases[e]) begin
          releasing[e] = 1;
          releasing_since[e] = cycle;
        end
      end
      outstanding.push_back(result);
      return result;
    endfunction

    // Release at the first cycle of the response
    function void snoop_released(expect_t expected, longint cycle);
      if (expected.pending >= 0) begin
        if (allocations[expected.pending].state != GRANTED)
          fail($sformatf("snoop of line %h answered before its allocation response", expected.addr));
        else
          expected.releases[allocations[expected.pending].index] = 1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (expected.releases[e] && held[e]) begin
          held[e] = 0;
          releasing[e] = 0;
          released_at[e] = cycle;
          if (clean_outstanding[e[7:2]] == e) clean_outstanding[e[7:2]] = -1;
        end
      end
    endfunction

    // Injected errors, applied to the doubleword or way written next
    function void inject_data(int e, int dw, bit [63:0] data_mask, bit [15:0] check_mask);
      int code_bits = count_ones(data_mask) + count_ones({56'b0, check_mask[7:0]});
      int mark_bits = count_ones({61'b0, check_mask[10:8]});
      poison[e][dw] = code_bits == 2 || mark_bits >= 2;
      single[e][dw] = code_bits == 1 && mark_bits < 2;
    endfunction

    function void inject_tag(int e, bit [31:0] mask);
      int bits = count_ones({32'b0, mask});
      tag_single[e] = bits == 1;
      tag_bad[e] = bits == 2;
    endfunction
  endclass

endpackage
