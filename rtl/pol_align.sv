module pol_align (
    input  logic        clk,
    input  logic        rst,
    input  logic        delay_two,
    input  logic        line_cut,

    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic        in_emit,
    input  logic [9:0]  in_column,
    input  logic [11:0] in_a,
    input  logic [11:0] in_b,

    output logic        out_valid,
    output logic        out_first,
    output logic        out_last,
    output logic        out_emit,
    output logic [9:0]  out_column,
    output logic [11:0] out_a,
    output logic [11:0] out_b
);

endmodule
