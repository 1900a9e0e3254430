module pol_ingress #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst,

    // west port
    input  logic        pix_valid,
    input  logic [1:0]  pix_type,
    input  logic [47:0] pix_data,

    // site stream, edge 1
    output logic        site_valid,
    output logic        site_first,
    output logic        site_last,
    output logic        site_emit,
    output logic [9:0]  site_column,
    output logic [11:0] site_a [LANES],
    output logic [11:0] site_b [LANES],
    output logic        line_cut,
    output logic        delay_two,

    // calibration write, edge 1
    output logic [LANES-1:0] cal_write,
    output logic [9:0]  cal_address,
    output logic [116:0] cal_word,

    // status
    input  logic        parity_error,
    input  logic        fifo_overflow,
    output logic [2:0]  stat_flags
);

endmodule
