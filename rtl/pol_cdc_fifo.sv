module pol_cdc_fifo #(
    parameter int WIDTH = 162,
    parameter int DEPTH = 16
) (
    // write side, clk_pix
    input  logic             write_clk,
    input  logic             write_rst,
    input  logic             scan_en,
    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_word,
    input  logic             write_first,
    output logic             write_overflow,

    // read side, clk_fab
    input  logic             read_clk,
    input  logic             read_rst,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_word,
    input  logic             read_ready
);

endmodule
