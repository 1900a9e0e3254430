module pol_cordic (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         in_valid,
    input  logic         in_first,
    input  logic         in_last,
    input  logic         in_emit,
    input  logic [15:0]  in_s0,
    input  logic signed [15:0] in_s1,
    input  logic signed [15:0] in_s2,

    output logic         out_valid,
    output logic         out_first,
    output logic         out_last,
    output logic         out_emit,
    output logic [15:0]  out_s0,
    output logic [20:0]  out_magnitude,
    output logic [15:0]  out_angle
);

endmodule
