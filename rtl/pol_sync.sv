// Two-flop synchronizer for one bit
module pol_sync #(
    parameter int RESET_VALUE = 0
) (
    input  logic clk,
    input  logic rst,
    input  logic in,
    output logic out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1 <= RESET_VALUE[0];
            stage2 <= RESET_VALUE[0];
        end else begin
            stage1 <= in;
            stage2 <= stage1;
        end
    end

    assign out = stage2;

endmodule
