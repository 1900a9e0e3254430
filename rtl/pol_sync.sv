module pol_sync #(
    parameter int RESET_VALUE = 0
) (
    input  logic clk,
    input  logic rst,
    input  logic in,
    output logic out
);

endmodule
