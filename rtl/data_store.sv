// Data store

module data_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    input  logic             read_valid,
    input  logic [7:0]       read_index,

    input  logic [3:0]       drain_valid,
    input  logic [3:0][7:0]  drain_index,
    input  logic [3:0][63:0] drain_data,
    input  logic [3:0]       drain_poison,

    input  logic             inject_armed,
    input  logic [63:0]      inject_data_mask,
    input  logic [15:0]      inject_check_mask,
    output logic             inject_taken,

    output logic [3:0][63:0] bank_data,
    output logic [3:0]       bank_single,
    output logic [3:0]       bank_double,
    output logic [3:0]       bank_mark,
    output logic [3:0]       bank_mark_mixed
);

    logic [3:0]        inject_bank;
    logic              inject_busy;
    logic              read_done;
    logic              capture_clk;
    logic [3:0][63:0]  read_data;
    logic [3:0][15:0]  read_check;
    logic [3:0][63:0]  captured_data;
    logic [3:0][15:0]  captured_check;

    // Inject into the lowest bank that writes
    assign inject_bank[0] = drain_valid[0];
    assign inject_bank[1] = drain_valid[1] & ~drain_valid[0];
    assign inject_bank[2] = drain_valid[2] & ~|drain_valid[1:0];
    assign inject_bank[3] = drain_valid[3] & ~|drain_valid[2:0];
    assign inject_taken = inject_armed & ~inject_busy & |drain_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_busy <= 1'b0;
        end else if (inject_taken) begin
            inject_busy <= 1'b1;
        end else if (~inject_armed) begin
            inject_busy <= 1'b0;
        end
    end

    // Banks, each a data macro and a check macro at one row
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic [7:0]  check;
        logic [15:0] check_word;
        logic [63:0] write_data;
        logic [15:0] write_check;
        logic        injecting;
        logic        select;
        logic [7:0]  address;

        secded_72_64 u_code (
            .encode_data(drain_data[bank]),
            .encode_check(check),
            .decode_data(captured_data[bank]),
            .decode_check(captured_check[bank][7:0]),
            .decode_corrected(bank_data[bank]),
            .decode_single(bank_single[bank]),
            .decode_double(bank_double[bank])
        );

        // Build the check word with three copies of the poison mark
        assign check_word = {5'd0, {3{drain_poison[bank]}}, check};
        assign injecting = inject_taken & inject_bank[bank];
        assign write_data = drain_data[bank] ^ (injecting ? inject_data_mask : 64'd0);
        assign write_check = check_word ^ (injecting ? inject_check_mask : 16'd0);

        assign select = read_valid | drain_valid[bank];
        assign address = read_valid ? read_index : drain_index[bank];

        sram_256x64 u_data (
            .clk(clk),
            .select(select),
            .write(~read_valid),
            .address(address),
            .write_data(write_data),
            .write_mask({64{1'b1}}),
            .read_data(read_data[bank])
        );

        sram_256x16 u_check (
            .clk(clk),
            .select(select),
            .write(~read_valid),
            .address(address),
            .write_data(write_check),
            .write_mask({16{1'b1}}),
            .read_data(read_check[bank])
        );

        // Take the poison mark by majority
        assign bank_mark[bank] = (captured_check[bank][8] & captured_check[bank][9])
                               | (captured_check[bank][8] & captured_check[bank][10])
                               | (captured_check[bank][9] & captured_check[bank][10]);
        assign bank_mark_mixed[bank] = ~(captured_check[bank][8] == captured_check[bank][9]
                                       && captured_check[bank][9] == captured_check[bank][10]);
    end

    // Capture at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_valid;
        end
    end

    clock_gate u_capture_gate (
        .clk(clk),
        .enable(read_done),
        .test_enable(test_enable),
        .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        captured_data <= read_data;
        captured_check <= read_check;
    end

endmodule
