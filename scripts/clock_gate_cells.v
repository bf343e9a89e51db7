// Clock gate cell models

// Liberty gives these cells as a state table, which read_liberty leaves out
module sg13g2_lgcp_1 (
    input  GATE,
    input  CLK,
    output GCLK
);

    reg enable;

    always_latch if (!CLK) enable = GATE;

    assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (
    input  GATE,
    input  SCE,
    input  CLK,
    output GCLK
);

    reg enable;

    always_latch if (!CLK) enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
