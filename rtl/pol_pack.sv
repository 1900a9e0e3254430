module pol_pack #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         in_valid,
    input  logic         in_first,
    input  logic         in_last,
    input  logic         in_emit,
    input  logic [15:0]  in_s0   [LANES],
    input  logic [11:0]  in_dolp [LANES],
    input  logic [11:0]  in_aop  [LANES],

    // FIFO word: {first, last, data}
    output logic         beat_write,
    output logic [161:0] beat_word
);

endmodule
