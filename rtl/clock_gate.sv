// Clock gate

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // Escape the instance name because cell is a reserved word
    sg13g2_slgcp_1 \cell  (
        .GATE(enable),
        .SCE(test_enable),
        .CLK(clk),
        .GCLK(gated_clk)
    );

endmodule
