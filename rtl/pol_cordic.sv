// Vectoring CORDIC on (64 * S1, 64 * S2). The first stage folds the vector into the right
// half-plane and makes micro-rotation 0 in closed form, the second makes rotation 1, and each
// of the last six makes two, so the magnitude and the 16-bit angle (65,536 units a turn) leave
// eight cycles after the site. S0 travels alongside.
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
    output logic [22:0]  out_magnitude,
    output logic [15:0]  out_angle
);

    localparam int STAGES = 8;

    // arctangent of 2^-i in angle units
    function automatic logic [15:0] arctangent(input int i);
        case (i)
            0:       return 16'd8192;
            1:       return 16'd4836;
            2:       return 16'd2555;
            3:       return 16'd1297;
            4:       return 16'd651;
            5:       return 16'd326;
            6:       return 16'd163;
            7:       return 16'd81;
            8:       return 16'd41;
            9:       return 16'd20;
            10:      return 16'd10;
            11:      return 16'd5;
            12:      return 16'd3;
            default: return 16'd1;
        endcase
    endfunction

    // After the fold x stays within 0 to 6,291,200 and y within -2,097,152 to 2,097,152, so
    // x is kept as 23 bits unsigned and y as 23 bits signed.
    typedef struct packed {
        logic [22:0] x;
        logic [22:0] y;
        logic [15:0] z;
    } vector_t;

    // One micro-rotation with one adder per coordinate. The operand is inverted by the
    // direction, and the direction also enters as the carry in, through an extra low bit so
    // that synthesis sees a plain two-operand adder.
    function automatic vector_t rotate(input vector_t v, input int i);
        vector_t     result;
        logic        negative;
        logic        positive;
        logic [22:0] x_shifted;
        logic [22:0] y_shifted;
        logic [23:0] x_sum;
        logic [23:0] y_sum;

        negative = v.y[22];
        positive = ~v.y[22];
        x_shifted = v.x >> i;
        y_shifted = 23'($signed(v.y) >>> i);
        x_sum = {v.x, 1'b1} + {y_shifted ^ {23{negative}}, negative};
        y_sum = {v.y, 1'b1} + {x_shifted ^ {23{positive}}, positive};
        result.x = x_sum[23:1];
        result.y = y_sum[23:1];
        result.z = v.z + (negative ? -arctangent(i) : arctangent(i));
        return result;
    endfunction

    // Two micro-rotations with one carry chain in series. The second rotation needs x and y
    // after the first one shifted right, which we take as the shifted operands plus the carry
    // out of their low bits, so both outcomes of the second rotation are carry-save sums of
    // the stage inputs. The sign of the first rotation's y only selects between them.
    function automatic vector_t rotate_pair(input vector_t v, input int i);
        vector_t     after_positive;
        vector_t     after_negative;
        logic        negative;
        logic        positive;
        logic [22:0] x_step;
        logic [22:0] y_step;
        logic [23:0] y_middle;
        logic [15:0] z_middle;
        logic [22:0] low_mask;
        logic [23:0] x_low;
        logic [23:0] y_low;
        logic        x_carry;
        logic        y_carry;
        logic        x_borrow;
        logic        y_borrow;
        logic [22:0] x_high;
        logic [22:0] y_high;
        logic [22:0] x_step_high;
        logic [22:0] y_step_high;

        // first rotation
        negative = v.y[22];
        positive = ~v.y[22];
        x_step = 23'($signed(v.y) >>> i) ^ {23{negative}};
        y_step = (v.x >> i) ^ {23{positive}};
        y_middle = {v.y, 1'b1} + {y_step, positive};
        z_middle = v.z + (negative ? -arctangent(i) : arctangent(i));

        // shifted first-rotation results in carry-save form
        low_mask = (23'd1 << (i + 1)) - 23'd1;
        x_low = 24'(v.x & low_mask) + 24'(x_step & low_mask) + 24'(negative);
        y_low = 24'(v.y & low_mask) + 24'(y_step & low_mask) + 24'(positive);
        x_carry = x_low[i + 1];
        y_carry = y_low[i + 1];
        x_borrow = ~x_carry;
        y_borrow = ~y_carry;
        x_high = v.x >> (i + 1);
        y_high = 23'($signed(v.y) >>> (i + 1));
        x_step_high = 23'($signed(x_step) >>> (i + 1));
        y_step_high = 23'($signed(y_step) >>> (i + 1));

        // second rotation, both directions
        after_positive.x = v.x + x_step + 23'(negative) + y_high + y_step_high + 23'(y_carry);
        after_positive.y = v.y + y_step + 23'(positive) + ~x_high + ~x_step_high + 23'(x_borrow) + 23'd1;
        after_positive.z = z_middle + arctangent(i + 1);
        after_negative.x = v.x + x_step + 23'(negative) + ~y_high + ~y_step_high + 23'(y_borrow) + 23'd1;
        after_negative.y = v.y + y_step + 23'(positive) + x_high + x_step_high + 23'(x_carry);
        after_negative.z = z_middle - arctangent(i + 1);
        return y_middle[23] ? after_negative : after_positive;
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

    // control, edges 11 to 18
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

    // fold and micro-rotation 0, edge 11
    // After the fold x is 64 * |S1| and y is 64 * S2 with the sign of S1 applied. Rotation 0
    // then gives x = 64 * (|S1| + |S2|) and y = 64 * (|S2| - |S1|) with the sign of the folded
    // y, so both come from the magnitudes in one adder each.
    logic [15:0] s0     [STAGES];
    vector_t     vector [STAGES];
    logic [16:0] s1_magnitude;
    logic [16:0] s2_magnitude;
    logic        folded_negative;
    logic [16:0] magnitude_sum;
    logic [16:0] magnitude_difference;
    vector_t     folded;

    assign s1_magnitude = in_s1[15] ? -17'(in_s1) : 17'(in_s1);
    assign s2_magnitude = in_s2[15] ? -17'(in_s2) : 17'(in_s2);
    assign folded_negative = in_s1[15] ? (!in_s2[15] && in_s2 != 16'sd0) : in_s2[15];
    assign magnitude_sum = s1_magnitude + s2_magnitude;
    assign magnitude_difference = folded_negative ? s1_magnitude - s2_magnitude : s2_magnitude - s1_magnitude;

    assign folded.x = {magnitude_sum, 6'd0};
    assign folded.y = {magnitude_difference, 6'd0};
    assign folded.z = {in_s1[15], 15'd0} + (folded_negative ? -arctangent(0) : arctangent(0));

    always_ff @(posedge gated_clk) begin
        s0[0] <= in_s0;
        vector[0] <= folded;
    end

    // micro-rotation 1, edge 12
    always_ff @(posedge gated_clk) begin
        s0[1] <= s0[0];
        vector[1] <= rotate(vector[0], 1);
    end

    // micro-rotations 2s - 2 and 2s - 1, edges 13 to 18
    for (genvar s = 2; s < STAGES; s++) begin : g_rotation
        always_ff @(posedge gated_clk) begin
            s0[s] <= s0[s - 1];
            vector[s] <= rotate_pair(vector[s - 1], 2 * s - 2);
        end
    end

    assign out_valid = valid[STAGES - 1];
    assign out_first = first[STAGES - 1];
    assign out_last = last[STAGES - 1];
    assign out_emit = emit[STAGES - 1];
    vector_t result;

    assign result = vector[STAGES - 1];
    assign out_s0 = s0[STAGES - 1];
    assign out_magnitude = result.x;
    assign out_angle = result.z;

endmodule
