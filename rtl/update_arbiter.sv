// Update arbiter

module update_arbiter (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       head_valid,
    input  logic [3:0]       head_alloc,
    input  logic [3:0]       head_first,
    input  logic [3:0][5:0]  head_set,
    input  logic [3:0][1:0]  head_bank,
    input  logic [3:0][1:0]  head_dw,
    input  logic [3:0][31:0] head_addr,
    input  logic [3:0][7:0]  head_index,
    input  logic [3:0][63:0] head_data,
    input  logic [3:0]       head_consumed,
    output logic [3:0]       grant,

    input  logic [3:0]       has_free,
    input  logic [3:0][1:0]  free_way,
    input  logic             pending_room,
    input  logic [3:0][2:0]  free_count,
    input  logic [3:0]       drain_valid,

    output logic             alloc_valid,
    output logic [3:0]       alloc_grant,
    output logic [1:0]       alloc_port,
    output logic [7:0]       alloc_index,
    output logic [25:0]      alloc_tag,

    output logic             stage_valid,
    output logic             stage_alloc,
    output logic [7:0]       stage_index,
    input  logic [3:0]       port_owned,

    input  logic             hold_enable,
    input  logic [7:0]       hold_index,
    input  logic [1:0]       hold_owner,
    output logic             hold_hit,
    output logic [1:0]       hold_dw,
    output logic [63:0]      hold_data,

    output logic             insert_valid,
    output logic [7:0]       insert_index,
    output logic [1:0]       insert_dw,
    output logic [63:0]      insert_data,
    output logic             store_applied,
    output logic             protocol_error
);

    logic [3:0]       eligible;
    logic [3:0]       room;
    logic [1:0]       round_robin;
    logic             any_grant;
    logic [1:0]       winner;
    logic [3:0][25:0] head_tag;

    logic [1:0]       stage_port;
    logic [1:0]       stage_dw;
    logic [1:0]       stage_bank;
    logic [63:0]      stage_data;
    logic             stage_consumed;
    logic             stage_owned;
    logic             consume_now;

    function automatic logic [1:0] fold(input logic [5:0] set);
        return set[1:0] ^ set[3:2] ^ set[5:4];
    endfunction

    // Reserve a buffer slot for the beat already in the stage. The entry that the bank drains
    // in this cycle is free again before the granted beat enters, one cycle after the stage's beat.
    assign stage_bank = stage_dw ^ fold(stage_index[7:2]);

    for (genvar group = 0; group < 4; group++) begin : g_room
        assign room[group] = {1'b0, free_count[group]} + {3'd0, drain_valid[group]}
                           > {3'd0, stage_valid & (stage_bank == group[1:0])};
    end

    // Decide which heads may go
    for (genvar port = 0; port < 4; port++) begin : g_eligible
        assign head_tag[port] = head_addr[port][31:6];
        assign eligible[port] = head_valid[port] & room[head_bank[port]]
                              & (~head_first[port] | (has_free[port] & pending_room));
    end

    // Pick one port round robin. The order of the ports from the pointer depends on the pointer
    // alone, so each grant waits only for the eligible flags of the ports ahead of it.
    logic [3:0][1:0] distance;
    logic [3:0][3:0] ahead;

    for (genvar port = 0; port < 4; port++) begin : g_grant
        assign distance[port] = port[1:0] - round_robin;
        for (genvar other = 0; other < 4; other++) begin : g_ahead
            assign ahead[port][other] = distance[other] < distance[port];
        end
        assign grant[port] = eligible[port] & ~|(eligible & ahead[port]);
    end

    assign any_grant = |eligible;
    assign winner = any_grant ? {grant[3] | grant[2], grant[3] | grant[1]} : round_robin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_robin <= 2'd0;
        end else if (any_grant) begin
            round_robin <= winner + 2'd1;
        end
    end

    // Choose the entry of an allocation
    assign alloc_valid = any_grant & head_first[winner];
    assign alloc_grant = grant & head_first;
    assign alloc_port = winner;
    assign alloc_index = {head_set[winner], free_way[winner]};
    assign alloc_tag = head_tag[winner];

    // Pipeline register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= any_grant;
        end
    end

    // Load the stage data every cycle, since stage_valid qualifies it
    always_ff @(posedge clk) begin
        stage_port <= winner;
        stage_alloc <= head_alloc[winner];
        stage_dw <= head_dw[winner];
        stage_index <= head_first[winner] ? alloc_index : head_index[winner];
        stage_data <= head_data[winner];
        stage_consumed <= head_consumed[winner];
        stage_owned <= head_first[winner] | port_owned[winner];
    end

    // Compare with a snoop entry
    assign consume_now = hold_enable & stage_valid & ~stage_consumed
                       & (stage_port == hold_owner) & (stage_index == hold_index);
    assign hold_hit = consume_now;
    assign hold_dw = stage_dw;
    assign hold_data = stage_data;

    // Apply the beat only to a valid entry of its own port, checked as the beat enters the stage.
    // Beat 0 takes a free way, which is never releasing, so it needs no check.
    assign insert_valid = stage_valid & ~stage_consumed & ~consume_now & stage_owned;
    assign protocol_error = stage_valid & ~stage_consumed & ~consume_now & ~stage_owned;
    assign insert_index = stage_index;
    assign insert_dw = stage_dw;
    assign insert_data = stage_data;
    assign store_applied = insert_valid & ~stage_alloc;

endmodule
