module pol_divide (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         in_valid,
    input  logic         in_first,
    input  logic         in_last,
    input  logic         in_emit,
    input  logic [15:0]  in_s0,
    input  logic [20:0]  in_magnitude,
    input  logic [15:0]  in_angle,

    output logic         out_valid,
    output logic         out_first,
    output logic         out_last,
    output logic         out_emit,
    output logic [15:0]  out_s0,
    output logic [11:0]  out_dolp,
    output logic [11:0]  out_aop
);

endmodule
