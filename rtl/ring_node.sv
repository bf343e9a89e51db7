// Register ring node

module ring_node (
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,
    output logic [15:0]  scrub_interval,
    output logic [63:0]  inject_data_mask,
    output logic [15:0]  inject_check_mask,
    output logic [31:0]  inject_tag_mask,
    output logic         inject_data_arm,
    output logic         inject_tag_arm,
    output logic [6:0]   counter_clear,
    input  logic [111:0] counts,
    input  logic [1:0]   inject_armed,
    input  logic [31:0]  identity
);

    localparam logic [3:0] NODE = 4'd5;

    localparam logic [7:0] ADDRESS_ID               = 8'h00;
    localparam logic [7:0] ADDRESS_SCRUB_INTERVAL   = 8'h04;
    localparam logic [7:0] ADDRESS_INJECT_DATA_LO   = 8'h08;
    localparam logic [7:0] ADDRESS_INJECT_DATA_HI   = 8'h0C;
    localparam logic [7:0] ADDRESS_INJECT_CHECK     = 8'h10;
    localparam logic [7:0] ADDRESS_INJECT_TAG       = 8'h14;
    localparam logic [7:0] ADDRESS_INJECT_CONTROL   = 8'h18;
    localparam logic [7:0] ADDRESS_COUNTER_FIRST    = 8'h20;

    logic [2:0]  byte_index;
    logic        frame_served;
    logic        frame_write;
    logic [7:0]  address;
    logic [23:0] write_low;
    logic [23:0] read_high;
    logic [31:0] read_word;
    logic [31:0] write_word;
    logic        header_match;
    logic        write_commit;
    logic [7:0]  out_byte;

    // Track byte position
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_index <= 3'd0;
        end else if (!ring_in_valid || byte_index == 3'd5) begin
            byte_index <= 3'd0;
        end else begin
            byte_index <= byte_index + 3'd1;
        end
    end

    // Decode header
    assign header_match = ring_in_valid && ring_in_data[3:0] == NODE && !ring_in_data[6];

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_served <= 1'b0;
            frame_write <= 1'b0;
        end else if (ring_in_valid && byte_index == 3'd0) begin
            frame_served <= header_match;
            frame_write <= ring_in_data[7];
        end
    end

    // Capture address and write data
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            address <= 8'd0;
            write_low <= 24'd0;
        end else if (ring_in_valid) begin
            if (byte_index == 3'd1) begin
                address <= ring_in_data;
            end
            if (byte_index >= 3'd2) begin
                write_low <= {ring_in_data, write_low[23:8]};
            end
        end
    end

    // Select read value
    always_comb begin
        read_word = 32'd0;
        case (address)
            ADDRESS_ID:             read_word = identity;
            ADDRESS_SCRUB_INTERVAL: read_word = {16'd0, scrub_interval};
            ADDRESS_INJECT_DATA_LO: read_word = inject_data_mask[31:0];
            ADDRESS_INJECT_DATA_HI: read_word = inject_data_mask[63:32];
            ADDRESS_INJECT_CHECK:   read_word = {16'd0, inject_check_mask};
            ADDRESS_INJECT_TAG:     read_word = inject_tag_mask;
            ADDRESS_INJECT_CONTROL: read_word = {30'd0, inject_armed};
            default: begin
                for (int k = 0; k < 7; k++) begin
                    if (address == ADDRESS_COUNTER_FIRST + 8'(4 * k)) begin
                        read_word = {16'd0, counts[16*k +: 16]};
                    end
                end
            end
        endcase
    end

    // Hold the upper read bytes so that a counter cannot change between bytes
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            read_high <= 24'd0;
        end else if (ring_in_valid && byte_index == 3'd2) begin
            read_high <= read_word[31:8];
        end else if (ring_in_valid && byte_index > 3'd2) begin
            read_high <= {8'd0, read_high[23:8]};
        end
    end

    // Modify passing byte
    always_comb begin
        out_byte = ring_in_data;
        if (byte_index == 3'd0 && header_match) begin
            out_byte[6] = 1'b1;
        end else if (byte_index == 3'd2 && frame_served && !frame_write) begin
            out_byte = read_word[7:0];
        end else if (byte_index > 3'd2 && frame_served && !frame_write) begin
            out_byte = read_high[7:0];
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data <= out_byte;
        end
    end

    // Apply write on the last byte
    assign write_commit = ring_in_valid && byte_index == 3'd5 && frame_served && frame_write;
    assign write_word = {ring_in_data, write_low};

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            scrub_interval <= 16'd0;
            inject_data_mask <= 64'd0;
            inject_check_mask <= 16'd0;
            inject_tag_mask <= 32'd0;
        end else if (write_commit) begin
            case (address)
                ADDRESS_SCRUB_INTERVAL: scrub_interval <= write_word[15:0];
                ADDRESS_INJECT_DATA_LO: inject_data_mask[31:0] <= write_word;
                ADDRESS_INJECT_DATA_HI: inject_data_mask[63:32] <= write_word;
                ADDRESS_INJECT_CHECK:   inject_check_mask <= write_word[15:0];
                ADDRESS_INJECT_TAG:     inject_tag_mask <= write_word;
                default: ;
            endcase
        end
    end

    // Pulse arms and clears
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            inject_data_arm <= 1'b0;
            inject_tag_arm <= 1'b0;
            counter_clear <= 7'd0;
        end else begin
            inject_data_arm <= write_commit && address == ADDRESS_INJECT_CONTROL && write_word[0];
            inject_tag_arm <= write_commit && address == ADDRESS_INJECT_CONTROL && write_word[1];
            for (int k = 0; k < 7; k++) begin
                counter_clear[k] <= write_commit && address == ADDRESS_COUNTER_FIRST + 8'(4 * k);
            end
        end
    end

endmodule
