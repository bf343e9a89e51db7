// Ring bridge testbench

`timescale 1ns/1ps

// The delays are modelled by forcing the first flop of these synchronizers from a copy that
// samples the delayed toggle. Icarus merges a port with the net that drives it, so a force on
// the d port would also hold the sending flop.
`ifndef BRIDGE_REQUEST_SYNC
`define BRIDGE_REQUEST_SYNC dut.u_request_sync
`endif
`ifndef BRIDGE_DATA_ARM_SYNC
`define BRIDGE_DATA_ARM_SYNC dut.u_data_arm_sync
`endif
`ifndef BRIDGE_TAG_ARM_SYNC
`define BRIDGE_TAG_ARM_SYNC dut.u_tag_arm_sync
`endif

module ring_bridge_tb;

  localparam real CLK_HIGH_NS = 3.650;
  localparam real CLK_LOW_NS = 3.649;
  localparam real CLK_PERIOD_NS = CLK_HIGH_NS + CLK_LOW_NS;
  localparam real RING_HALF_NS = 25.0;
  localparam int FRAME_CYCLES = 6;
  localparam int RESET_RING_CYCLES = 6;
  localparam real ARM_LIMIT_NS = 2000.0;
  localparam int ARMED_HOLD_CYCLES = 20;
  localparam int DELAY_COUNT = 9;
  localparam int PATH_NONE = 0;
  localparam int PATH_REQUEST = 1;
  localparam int PATH_ARM = 2;

  localparam logic [7:0] INJECT_DATA_LO = 8'h08;
  localparam logic [7:0] INJECT_DATA_HI = 8'h0C;
  localparam logic [7:0] INJECT_CHECK = 8'h10;
  localparam logic [7:0] INJECT_TAG = 8'h14;
  localparam logic [7:0] INJECT_CONTROL = 8'h18;

  // Clocks and resets
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  // Ring side
  logic [15:0]  ring_scrub_interval = '0;
  logic [63:0]  ring_inject_data_mask = '0;
  logic [15:0]  ring_inject_check_mask = '0;
  logic [31:0]  ring_inject_tag_mask = '0;
  logic         ring_inject_data_arm = 0;
  logic         ring_inject_tag_arm = 0;
  logic [6:0]   ring_counter_clear = '0;
  logic [111:0] ring_counts;
  logic [1:0]   ring_inject_armed;

  // Core side
  logic [15:0]  scrub_interval;
  logic [63:0]  inject_data_mask;
  logic [15:0]  inject_check_mask;
  logic [31:0]  inject_tag_mask;
  logic         inject_data_armed;
  logic         inject_tag_armed;
  logic         inject_data_taken = 0;
  logic         inject_tag_taken = 0;
  logic [6:0]   counter_clear;
  logic [111:0] counts = '0;

  ring_bridge dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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

  always #(RING_HALF_NS) ring_clk = !ring_clk;

  // Core clock with a movable phase. A restart waits for a ring_clk edge and then for the
  // offset, so clk rises at offset + n * 7.299 ns after that edge.
  real clk_offset = 1.0;
  bit clk_restart = 1;

  always begin
    if (clk_restart) begin
      @(posedge ring_clk);
      #(clk_offset);
      clk_restart = 0;
    end
    clk = 1;
    #(CLK_HIGH_NS);
    clk = 0;
    #(CLK_LOW_NS);
  end

  // Delayed toggles and the first flops that sample them
  real request_delay = 0.0;
  real arm_delay = 0.0;
  logic request_late = 0;
  logic data_arm_late = 0;
  logic tag_arm_late = 0;
  logic request_first;
  logic data_arm_first;
  logic tag_arm_first;

  always @(`BRIDGE_REQUEST_SYNC.d) request_late <= #(request_delay) `BRIDGE_REQUEST_SYNC.d;
  always @(`BRIDGE_DATA_ARM_SYNC.d) data_arm_late <= #(arm_delay) `BRIDGE_DATA_ARM_SYNC.d;
  always @(`BRIDGE_TAG_ARM_SYNC.d) tag_arm_late <= #(arm_delay) `BRIDGE_TAG_ARM_SYNC.d;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_first <= 0;
      data_arm_first <= 0;
      tag_arm_first <= 0;
    end else begin
      request_first <= request_late;
      data_arm_first <= data_arm_late;
      tag_arm_first <= tag_arm_late;
    end
  end

  // Time from the data arm toggle to the next clk edge, for the case report
  realtime arm_toggle_time = 0;
  realtime arm_toggle_gap = -1;
  bit arm_toggle_pending = 0;

  always @(`BRIDGE_DATA_ARM_SYNC.d) begin
    arm_toggle_time = $realtime;
    arm_toggle_pending = 1;
  end

  always @(posedge clk) begin
    if (arm_toggle_pending) begin
      if (arm_toggle_gap < 0) arm_toggle_gap = $realtime - arm_toggle_time;
      arm_toggle_pending = 0;
    end
  end

  // Expected masks, taken from the ring side when an arm is written
  logic [63:0] written_data_mask;
  logic [15:0] written_check_mask;
  logic [31:0] written_tag_mask;
  bit data_outstanding = 0;
  bit tag_outstanding = 0;
  realtime data_deadline;
  realtime tag_deadline;

  // Findings of the current scenario
  string scenario;
  string details;
  int findings;
  int data_bad_cycles;
  int tag_bad_cycles;
  bit data_armed_before = 0;
  bit tag_armed_before = 0;

  task automatic start_scenario(input string name);
    scenario = name;
    findings = 0;
    data_bad_cycles = 0;
    tag_bad_cycles = 0;
  endtask

  task automatic note(input string text);
    details = {details, "\nbridge:   ", scenario, ": ", text};
    findings++;
  endtask

  task automatic count_bad_cycles();
    if (data_bad_cycles > 1) note($sformatf("data mask wrong for %0d armed cycles", data_bad_cycles));
    if (tag_bad_cycles > 1) note($sformatf("tag mask wrong for %0d armed cycles", tag_bad_cycles));
  endtask

  // Check the armed outputs against the written masks at every clk edge
  always @(posedge clk) begin
    if (inject_data_armed && !data_armed_before && !data_outstanding)
      note($sformatf("data armed at %0.3f ns with no arm written", $realtime));
    if (inject_data_armed) begin
      data_outstanding = 0;
      if (inject_data_mask !== written_data_mask || inject_check_mask !== written_check_mask) begin
        if (data_bad_cycles == 0)
          note($sformatf("data armed at %0.3f ns with data mask %h check %h, written %h %h", $realtime,
                         inject_data_mask, inject_check_mask, written_data_mask, written_check_mask));
        data_bad_cycles++;
      end
    end else if (data_outstanding && $realtime > data_deadline) begin
      note($sformatf("data arm lost, not armed by %0.3f ns", data_deadline));
      data_outstanding = 0;
    end
    data_armed_before = inject_data_armed;

    if (inject_tag_armed && !tag_armed_before && !tag_outstanding)
      note($sformatf("tag armed at %0.3f ns with no arm written", $realtime));
    if (inject_tag_armed) begin
      tag_outstanding = 0;
      if (inject_tag_mask !== written_tag_mask) begin
        if (tag_bad_cycles == 0)
          note($sformatf("tag armed at %0.3f ns with tag mask %h, written %h", $realtime,
                         inject_tag_mask, written_tag_mask));
        tag_bad_cycles++;
      end
    end else if (tag_outstanding && $realtime > tag_deadline) begin
      note($sformatf("tag arm lost, not armed by %0.3f ns", tag_deadline));
      tag_outstanding = 0;
    end
    tag_armed_before = inject_tag_armed;
  end

  // Write one register as a ring frame would, taking effect at its first ring_clk edge
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    @(posedge ring_clk);
    case (address)
      INJECT_DATA_LO: ring_inject_data_mask[31:0] <= value;
      INJECT_DATA_HI: ring_inject_data_mask[63:32] <= value;
      INJECT_CHECK:   ring_inject_check_mask <= value[15:0];
      INJECT_TAG:     ring_inject_tag_mask <= value;
      INJECT_CONTROL: begin
        ring_inject_data_arm <= value[0];
        ring_inject_tag_arm <= value[1];
        if (value[0]) begin
          written_data_mask = ring_inject_data_mask;
          written_check_mask = ring_inject_check_mask;
          data_deadline = $realtime + ARM_LIMIT_NS;
          data_outstanding = 1;
        end
        if (value[1]) begin
          written_tag_mask = ring_inject_tag_mask;
          tag_deadline = $realtime + ARM_LIMIT_NS;
          tag_outstanding = 1;
        end
      end
      default: $fatal(1, "bridge: no register at %h", address);
    endcase
    @(posedge ring_clk);
    ring_inject_data_arm <= 0;
    ring_inject_tag_arm <= 0;
    repeat (FRAME_CYCLES - 2) @(posedge ring_clk);
  endtask

  // Wait for both arms, hold them, then take them as a bank write and a tag write would
  task automatic take_injections();
    realtime limit;

    limit = (data_deadline > tag_deadline ? data_deadline : tag_deadline) + CLK_PERIOD_NS;
    while ((data_outstanding || tag_outstanding) && $realtime < limit) @(posedge clk);
    repeat (ARMED_HOLD_CYCLES) @(posedge clk);

    inject_data_taken <= inject_data_armed;
    inject_tag_taken <= inject_tag_armed;
    @(posedge clk);
    inject_data_taken <= 0;
    inject_tag_taken <= 0;
    @(posedge clk);
    @(posedge clk);
    if (inject_data_armed) note($sformatf("data still armed at %0.3f ns after it was taken", $realtime));
    if (inject_tag_armed) note($sformatf("tag still armed at %0.3f ns after it was taken", $realtime));
  endtask

  // Set the delay of one crossing path. The forces are changed only while rst_n is low, when
  // both the copies and the synchronizers are cleared.
  task automatic set_delay(input int path, input real delay);
    release `BRIDGE_REQUEST_SYNC.first;
    release `BRIDGE_DATA_ARM_SYNC.first;
    release `BRIDGE_TAG_ARM_SYNC.first;
    request_delay = path == PATH_REQUEST ? delay : 0.0;
    arm_delay = path == PATH_ARM ? delay : 0.0;
    if (path == PATH_REQUEST) begin
      force `BRIDGE_REQUEST_SYNC.first = request_first;
    end else if (path == PATH_ARM) begin
      force `BRIDGE_DATA_ARM_SYNC.first = data_arm_first;
      force `BRIDGE_TAG_ARM_SYNC.first = tag_arm_first;
    end
  endtask

  // One case: arm during a clk domain reset, then arm with both domains running
  task automatic run_case(input int phase, input int phases, input int path, input real delay,
                          input string fault, output bit failed);
    string results;

    rst_n <= 0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    release dut.inject_data_mask;
    set_delay(path, delay);
    if (fault == "zero_mask") force dut.inject_data_mask = '0;
    if (fault == "lost_arm") force `BRIDGE_DATA_ARM_SYNC.first = 1'b0;
    // Offset by half a step so that no clk edge falls on a ring_clk edge, where the order of
    // the two would be decided by the simulator
    clk_offset = (phase + 0.5) * CLK_PERIOD_NS / phases;
    clk_restart = 1;
    wait (!clk_restart);
    arm_toggle_gap = -1;
    details = "";
    failed = 0;

    // Arm while the clk domain is in reset
    start_scenario("after reset");
    write_register(INJECT_DATA_LO, 32'h0000_0003);
    write_register(INJECT_DATA_HI, 32'h0000_0000);
    write_register(INJECT_CHECK, 32'h0000_0000);
    write_register(INJECT_TAG, 32'h0000_0011);
    write_register(INJECT_CONTROL, 32'h0000_0003);
    @(posedge clk);
    rst_n <= 1;
    data_deadline = $realtime + ARM_LIMIT_NS;
    tag_deadline = $realtime + ARM_LIMIT_NS;
    take_injections();
    count_bad_cycles();
    results = findings == 0 ? "after reset pass" : "after reset FAIL";
    failed |= findings > 0;

    // Arm one frame after the last mask write, both domains running
    start_scenario("running");
    write_register(INJECT_DATA_LO, 32'h0000_0000);
    write_register(INJECT_DATA_HI, 32'h0000_0100);
    write_register(INJECT_CHECK, 32'h0000_0001);
    write_register(INJECT_CONTROL, 32'h0000_0001);
    write_register(INJECT_TAG, 32'h0400_0000);
    write_register(INJECT_CONTROL, 32'h0000_0002);
    take_injections();
    count_bad_cycles();
    results = {results, findings == 0 ? ", running pass" : ", running FAIL"};
    failed |= findings > 0;

    $display("bridge: phase %2d/%0d clk +%5.3f ns, arm toggle to clk edge %5.3f ns, %s: %s%s",
             phase + 1, phases, clk_offset, arm_toggle_gap, delay_name(path, delay), results, details);
  endtask

  function automatic string delay_name(input int path, input real delay);
    if (path == PATH_NONE) return "no delay";
    return $sformatf("delay %0.1f ns on %s", delay, path_name(path));
  endfunction

  function automatic string path_name(input int path);
    case (path)
      PATH_REQUEST: return "request";
      PATH_ARM: return "arms";
      default: return "none";
    endcase
  endfunction

  // Delays on one crossing path, up to one clk period
  real delays [DELAY_COUNT];

  initial begin
    delays[0] = 0.0;
    delays[1] = 0.5;
    for (int d = 2; d < DELAY_COUNT; d++) delays[d] = d - 1.0;
  end

  // Zero delay runs once with no path, and every other delay on each path
  function automatic bit selected(input int d, input int path, input bit one_delay, input real only_delay,
                                  input string only_path);
    if (one_delay && delays[d] != only_delay) return 0;
    if ((delays[d] == 0.0) != (path == PATH_NONE)) return 0;
    return only_path == "" || path == PATH_NONE || only_path == path_name(path);
  endfunction

  // Sweep phases, delays and paths
  int failing [DELAY_COUNT][3];
  int runs [DELAY_COUNT][3];

  initial begin
    int phases;
    real only_delay;
    bit one_delay;
    string only_path;
    string fault;
    bit failed;
    int cases;
    int failed_cases;

    if (!$value$plusargs("phases=%d", phases)) phases = 24;
    one_delay = $value$plusargs("delay=%f", only_delay);
    if (!$value$plusargs("path=%s", only_path)) only_path = "";
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    cases = 0;
    failed_cases = 0;
    for (int d = 0; d < DELAY_COUNT; d++) begin
      for (int path = PATH_NONE; path <= PATH_ARM; path++) begin
        failing[d][path] = 0;
        runs[d][path] = 0;
      end
    end

    $display("bridge: %0d clk phases, clk %5.3f ns, ring_clk %0.1f ns", phases, CLK_PERIOD_NS, 2 * RING_HALF_NS);
    if (fault != "") $display("bridge: fault %s", fault);

    // Start the ring domain, leave the clk domain in reset
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1;
    repeat (4) @(posedge ring_clk);

    for (int d = 0; d < DELAY_COUNT; d++) begin
      for (int path = PATH_NONE; path <= PATH_ARM; path++) begin
        if (selected(d, path, one_delay, only_delay, only_path)) begin
          for (int phase = 0; phase < phases; phase++) begin
            run_case(phase, phases, path, delays[d], fault, failed);
            cases++;
            runs[d][path]++;
            if (failed) begin
              failed_cases++;
              failing[d][path]++;
            end
          end
        end
      end
    end

    // Summarize the failing phases
    $display("bridge: failing phases by delay and path");
    $display("bridge:   delay   none    request arms");
    for (int d = 0; d < DELAY_COUNT; d++) begin
      string cells [3];

      for (int path = PATH_NONE; path <= PATH_ARM; path++) begin
        if (runs[d][path] == 0) cells[path] = "-";
        else cells[path] = $sformatf("%0d/%0d", failing[d][path], runs[d][path]);
      end
      if (runs[d][PATH_NONE] + runs[d][PATH_REQUEST] + runs[d][PATH_ARM] > 0)
        $display("bridge:   %0.1f ns  %-7s %-7s %s", delays[d], cells[PATH_NONE], cells[PATH_REQUEST], cells[PATH_ARM]);
    end
    $display("bridge: %0d of %0d cases failed", failed_cases, cases);
    if (cases > 0 && failed_cases == 0) $display("BRIDGE PASS");
    else $display("BRIDGE FAIL");
    $finish(0);
  end

endmodule
