// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic first;
    logic second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= 1'b1;
            second <= first;
        end
    end

    // Bypass in scan mode so the tester drives every reset pin directly
    assign rst_n_out = scan_mode ? rst_n : second;

endmodule
