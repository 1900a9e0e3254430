// Reset synchronizer, active-low asynchronous input to active-high synchronous reset
module pol_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    // Both stages take the input on the clock, so assertion is synchronous too.
    // The scan flops of the kit have no asynchronous reset, and the clocks run during reset.
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= ~rst_n;
        stage2 <= stage1;
    end

    assign rst = stage2;

endmodule
