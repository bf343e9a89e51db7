// Error counters

module error_counters (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic [2:0]   data_corrected,
    input  logic [2:0]   data_uncorrectable,
    input  logic [2:0]   tag_corrected,
    input  logic [3:0]   tag_uncorrectable,
    input  logic [3:0]   scrub_corrected,
    input  logic [3:0]   scrub_uncorrectable,
    input  logic [2:0]   protocol_errors,
    input  logic [6:0]   clear,
    output logic [111:0] counts
);

    logic [3:0] events [7];
    logic [3:0] events_q [7];
    logic [6:0] clear_q;

    // Widen event counts
    assign events[0] = {1'b0, data_corrected};
    assign events[1] = {1'b0, data_uncorrectable};
    assign events[2] = {1'b0, tag_corrected};
    assign events[3] = tag_uncorrectable;
    assign events[4] = scrub_corrected;
    assign events[5] = scrub_uncorrectable;
    assign events[6] = {1'b0, protocol_errors};

    // Register events and clears
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 7; k++) begin
                events_q[k] <= 4'd0;
            end
            clear_q <= 7'd0;
        end else begin
            for (int k = 0; k < 7; k++) begin
                events_q[k] <= events[k];
            end
            clear_q <= clear;
        end
    end

    for (genvar k = 0; k < 7; k++) begin : g_counter
        logic        enable;
        logic        counter_clk;
        logic [16:0] sum;
        logic [15:0] count;

        // Gate idle counter
        assign enable = clear_q[k] | (|events_q[k]);

        clock_gate u_gate (
            .clk(clk),
            .enable(enable),
            .test_enable(test_enable),
            .gated_clk(counter_clk)
        );

        // Add and saturate
        assign sum = {1'b0, count} + {13'd0, events_q[k]};

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= 16'd0;
            end else if (clear_q[k]) begin
                count <= {12'd0, events_q[k]};
            end else if (sum[16]) begin
                count <= 16'hFFFF;
            end else begin
                count <= sum[15:0];
            end
        end

        assign counts[16*k +: 16] = count;
    end

endmodule
