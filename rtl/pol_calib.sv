module pol_calib (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // coefficient fetch and load, edge 1
    input  logic         fetch_valid,
    input  logic [9:0]   fetch_column,
    input  logic         write_valid,
    input  logic [9:0]   write_column,
    input  logic [116:0] write_word,

    // sites, edge 6
    input  logic         in_valid,
    input  logic         in_first,
    input  logic         in_last,
    input  logic         in_emit,
    input  logic [9:0]   in_column,
    input  logic [11:0]  in_i0,
    input  logic [11:0]  in_i45,
    input  logic [11:0]  in_i90,
    input  logic [11:0]  in_i135,

    // calibrated sites, edge 10
    output logic         out_valid,
    output logic         out_first,
    output logic         out_last,
    output logic         out_emit,
    output logic [15:0]  out_s0,
    output logic signed [15:0] out_s1,
    output logic signed [15:0] out_s2,

    output logic         parity_error
);

endmodule
