// Integrated clock gate of the kit
module pol_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // ICGx2 keeps its output slew near 37 ps into the 6 fF of the first buffer of the gated
    // subtree at the slow corner, where ICGx1 gives 70 ps against the 60 ps clock slew limit.
    ICGx2_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
