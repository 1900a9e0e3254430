// Scan clock select for the clk_fab tree
module pol_clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic test_mode,
    output logic clk_out
);

    // The kit has no 2:1 mux cell, so u_mux is an AO22 with the select and its complement.
    // Only u_mux sits on the clock path, and test_mode is static in each mode.
    logic func_mode;

    INVx1_ASAP7_75t_L u_select (
        .A (test_mode),
        .Y (func_mode)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1 (clk_test),
        .A2 (test_mode),
        .B1 (clk_func),
        .B2 (func_mode),
        .Y  (clk_out)
    );

endmodule
