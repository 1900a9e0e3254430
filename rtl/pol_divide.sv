// DoLP divider. The first stage scales S0 by 64 times the CORDIC gain (D = S0 * 6,745 / 64)
// and rounds the angle to the 12-bit AoP. Six restoring stages then find two quotient bits each
// of 4,096 * X / D, and the last of them also applies the saturation and the S0 = 0 case.
module pol_divide (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         in_valid,
    input  logic         in_first,
    input  logic         in_last,
    input  logic         in_emit,
    input  logic [15:0]  in_s0,
    input  logic [22:0]  in_magnitude,
    input  logic [15:0]  in_angle,

    output logic         out_valid,
    output logic         out_first,
    output logic         out_last,
    output logic         out_emit,
    output logic [15:0]  out_s0,
    output logic [11:0]  out_dolp,
    output logic [11:0]  out_aop
);

    localparam int STAGES = 7;

    // Two restoring steps at once on a remainder below the divisor. The three trial
    // differences run in parallel and the largest one that stays non-negative wins, which
    // keeps one carry chain per stage instead of two.
    typedef struct packed {
        logic [22:0] remainder;
        logic [1:0]  digit;
    } step_t;

    function automatic step_t divide_step(input logic [22:0] remainder, input logic [22:0] divisor);
        step_t       result;
        logic [25:0] quadrupled;
        logic [25:0] minus_one;
        logic [25:0] minus_two;
        logic [25:0] minus_three;

        quadrupled = {1'b0, remainder, 2'b00};
        minus_one = quadrupled - 26'(divisor);
        minus_two = quadrupled - 26'({divisor, 1'b0});
        minus_three = quadrupled - 26'({divisor, 1'b0}) - 26'(divisor);
        if (!minus_three[25]) begin
            result.digit = 2'd3;
            result.remainder = minus_three[22:0];
        end else if (!minus_two[25]) begin
            result.digit = 2'd2;
            result.remainder = minus_two[22:0];
        end else if (!minus_one[25]) begin
            result.digit = 2'd1;
            result.remainder = minus_one[22:0];
        end else begin
            result.digit = 2'd0;
            result.remainder = quadrupled[22:0];
        end
        return result;
    endfunction

    // clock gate
    logic active;
    logic gated_clk;

    pol_clock_gate u_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // control, edges 19 to 25
    logic valid [STAGES];
    logic first [STAGES];
    logic last  [STAGES];
    logic emit  [STAGES];

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            for (int s = 0; s < STAGES; s++) begin
                valid[s] <= 1'b0;
                first[s] <= 1'b0;
                last[s] <= 1'b0;
                emit[s] <= 1'b0;
            end
        end else begin
            valid[0] <= in_valid;
            first[0] <= in_first;
            last[0] <= in_last;
            emit[0] <= in_emit;
            for (int s = 1; s < STAGES; s++) begin
                valid[s] <= valid[s - 1];
                first[s] <= first[s - 1];
                last[s] <= last[s - 1];
                emit[s] <= emit[s - 1];
            end
        end
    end

    always_comb begin
        active = rst | in_valid;
        for (int s = 0; s < STAGES; s++) begin
            active = active | valid[s];
        end
    end

    // divisor and AoP, edge 19
    logic [28:0] scaled_s0;
    logic [11:0] rounded_angle;
    logic [15:0] s0        [STAGES];
    logic [11:0] aop       [STAGES];
    logic        s0_zero   [STAGES - 1];
    logic [22:0] divisor   [STAGES - 1];
    logic [22:0] remainder [STAGES - 1];

    assign scaled_s0 = 29'(in_s0) * 29'd6745;
    assign rounded_angle = 12'((17'(in_angle) + 17'd8) >> 4);

    always_ff @(posedge gated_clk) begin
        s0[0] <= in_s0;
        s0_zero[0] <= (in_s0 == 16'd0);
        aop[0] <= (in_s0 == 16'd0) ? 12'd0 : rounded_angle;
        divisor[0] <= scaled_s0[28:6];
        remainder[0] <= in_magnitude;
    end

    // saturation and quotient bits 11 and 10, edge 20
    logic        saturate [1:STAGES - 2];
    logic [11:0] quotient [1:STAGES - 1];
    step_t       first_step;

    assign first_step = divide_step(remainder[0], divisor[0]);

    always_ff @(posedge gated_clk) begin
        s0[1] <= s0[0];
        s0_zero[1] <= s0_zero[0];
        aop[1] <= aop[0];
        divisor[1] <= divisor[0];
        saturate[1] <= remainder[0] >= divisor[0];
        remainder[1] <= first_step.remainder;
        quotient[1] <= {first_step.digit, 10'd0};
    end

    // quotient bits 9 to 2, edges 21 to 24
    for (genvar s = 2; s < STAGES - 1; s++) begin : g_quotient
        step_t step;

        assign step = divide_step(remainder[s - 1], divisor[s - 1]);

        always_ff @(posedge gated_clk) begin
            s0[s] <= s0[s - 1];
            s0_zero[s] <= s0_zero[s - 1];
            aop[s] <= aop[s - 1];
            divisor[s] <= divisor[s - 1];
            saturate[s] <= saturate[s - 1];
            remainder[s] <= step.remainder;
            quotient[s] <= quotient[s - 1] | (12'(step.digit) << (2 * (STAGES - 1 - s)));
        end
    end

    // quotient bits 1 and 0 with saturation, edge 25
    step_t       last_step;
    logic [11:0] full_quotient;

    assign last_step = divide_step(remainder[STAGES - 2], divisor[STAGES - 2]);
    assign full_quotient = {quotient[STAGES - 2][11:2], last_step.digit};

    always_ff @(posedge gated_clk) begin
        s0[STAGES - 1] <= s0[STAGES - 2];
        aop[STAGES - 1] <= aop[STAGES - 2];
        quotient[STAGES - 1] <= (full_quotient | {12{saturate[STAGES - 2]}}) & {12{~s0_zero[STAGES - 2]}};
    end

    assign out_valid = valid[STAGES - 1];
    assign out_first = first[STAGES - 1];
    assign out_last = last[STAGES - 1];
    assign out_emit = emit[STAGES - 1];
    assign out_s0 = s0[STAGES - 1];
    assign out_dolp = quotient[STAGES - 1];
    assign out_aop = aop[STAGES - 1];

endmodule
