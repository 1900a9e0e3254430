// Cashew-POL: polarization line-scan reconstructor for one 2,048-column segment
module cashew_pol #(
    parameter int LANES = 2
) (
    // west edge
    input  logic         clk_pix,
    input  logic         rst_pix_n,
    input  logic         rst_fab_n,
    input  logic         pix_valid,
    input  logic [1:0]   pix_type,
    input  logic [47:0]  pix_data,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,

    // east edge
    input  logic         clk_fab,
    output logic         out_valid,
    output logic         out_first,
    output logic         out_last,
    output logic [159:0] out_data,
    input  logic         out_ready,
    output logic [2:0]   stat_err,
    output logic [7:0]   scan_out
);

endmodule
