module pol_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

endmodule
