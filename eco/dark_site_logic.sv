// Logic that the dark-site ECO adds to the routed block of release 2.1. Every input is a net of
// the frozen netlist, taken at a register's QN pin (names ending in _n) or at a register's D pin,
// and every output drives the D pin of a frozen register. flow/settings/dark_eco.tcl maps each port
// to its register, and the clocks to leaves of the gate that the register of the same name in the
// patched RTL sits behind.
module dark_site_logic (
    input  logic        clk_pix,
    input  logic        clk_cordic0,
    input  logic        clk_cordic1,

    // ingress registers, QN
    input  logic        rst_n,
    input  logic        port_valid_n,
    input  logic [1:0]  port_type_n,
    input  logic [3:0]  opcode_n,
    input  logic [3:0]  address_n,
    input  logic [15:0] data_n,
    input  logic        site_valid_n,
    input  logic        site_last_n,
    input  logic        site_first_n,
    input  logic        site_emit_n,

    // S0 at each lane's CORDIC input, D of s0[0]
    input  logic [15:0] lane0_s0,
    input  logic [15:0] lane1_s0,

    // divider input stage, D as the frozen netlist computes it
    input  logic        lane0_s0_zero,
    input  logic [11:0] lane0_aop,
    input  logic        lane1_s0_zero,
    input  logic [11:0] lane1_aop,

    output logic        lane0_s0_zero_masked,
    output logic [11:0] lane0_aop_masked,
    output logic        lane1_s0_zero_masked,
    output logic [11:0] lane1_aop_masked
);

    localparam int STAGES = 8;

    // register write to DARK_LEVEL
    logic rst;
    logic dark_write;

    assign rst = ~rst_n;
    assign dark_write = ~port_valid_n & (~port_type_n == 2'd3) & ~(~site_valid_n & site_last_n)
                      & (~opcode_n == 4'd1) & (~address_n == 4'd2);

    logic [15:0] dark_level;

    // The register file's gate has two leaves, which could not take 16 more flops within the
    // tree's fanout, so DARK_LEVEL sits on ungated leaves with a hold multiplexer.
    always_ff @(posedge clk_pix) begin
        if (rst) begin
            dark_level <= 16'd0;
        end else if (dark_write) begin
            dark_level <= ~data_n;
        end
    end

    // line copy, one edge after the start-of-line word of an emitted line
    logic [15:0] dark_line;

    always_ff @(posedge clk_pix) begin
        if (rst) begin
            dark_line <= 16'd0;
        end else if (~site_first_n & ~site_emit_n) begin
            dark_line <= dark_level;
        end
    end

    // compare and flag stages, edges 11 to 18
    logic [STAGES-1:0] lane0_dark;
    logic [STAGES-1:0] lane1_dark;

    always_ff @(posedge clk_cordic0) begin
        lane0_dark <= {lane0_dark[STAGES-2:0], lane0_s0 < dark_line};
    end

    always_ff @(posedge clk_cordic1) begin
        lane1_dark <= {lane1_dark[STAGES-2:0], lane1_s0 < dark_line};
    end

    // clears at the divider input
    assign lane0_s0_zero_masked = lane0_s0_zero | lane0_dark[STAGES-1];
    assign lane0_aop_masked = lane0_aop & {12{~lane0_dark[STAGES-1]}};
    assign lane1_s0_zero_masked = lane1_s0_zero | lane1_dark[STAGES-1];
    assign lane1_aop_masked = lane1_aop & {12{~lane1_dark[STAGES-1]}};

endmodule
