module pol_egress (
    input  logic         clk,
    input  logic         rst,

    input  logic         fifo_valid,
    input  logic [161:0] fifo_word,
    output logic         fifo_ready,

    input  logic [2:0]   stat_flags,

    output logic         out_valid,
    output logic         out_first,
    output logic         out_last,
    output logic [159:0] out_data,
    input  logic         out_ready,
    output logic [2:0]   stat_err
);

endmodule
