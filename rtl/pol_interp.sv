module pol_interp #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic        in_emit,
    input  logic [9:0]  in_column,
    input  logic [11:0] in_a [LANES],
    input  logic [11:0] in_b [LANES],

    // intensities per lane: 0, 45, 90, 135 degrees
    output logic        out_valid,
    output logic        out_first,
    output logic        out_last,
    output logic        out_emit,
    output logic [9:0]  out_column,
    output logic [11:0] out_i0   [LANES],
    output logic [11:0] out_i45  [LANES],
    output logic [11:0] out_i90  [LANES],
    output logic [11:0] out_i135 [LANES]
);

endmodule
