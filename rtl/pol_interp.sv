// Interpolator of the two missing angles at every site.
// An even column (lane 0) takes 45 and 90 degrees from lane 1 of the previous word and of its own
// word, and an odd column (lane 1) takes 0 and 135 degrees from lane 0 of its own word and of the
// next word. A word is therefore held one cycle in the middle stage until the next word arrives.
// At the first and last column of a line, and where a cut leaves no next word, the single
// neighbor is used twice.
module pol_interp #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic        in_emit,
    input  logic [9:0]  in_column,
    input  logic [11:0] in_a [LANES],
    input  logic [11:0] in_b [LANES],

    // intensities per lane: 0, 45, 90, 135 degrees
    output logic        out_valid,
    output logic        out_first,
    output logic        out_last,
    output logic        out_emit,
    output logic [9:0]  out_column,
    output logic [11:0] out_i0   [LANES],
    output logic [11:0] out_i45  [LANES],
    output logic [11:0] out_i90  [LANES],
    output logic [11:0] out_i135 [LANES]
);

  // middle stage, edge 4
  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic        stage_emit;
  logic [9:0]  stage_column;
  logic [11:0] stage_a [LANES];
  logic [11:0] stage_b [LANES];
  logic [11:0] previous_a;
  logic [11:0] previous_b;
  logic        stage_clk;
  logic        output_clk;

  pol_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
  );

  // A word that is not the first of its line always follows a valid word, so the previous word
  // needs to be taken only when the middle stage is valid.
  pol_clock_gate u_output_gate (
      .clk        (clk),
      .enable     (stage_valid),
      .test_enable(scan_en),
      .gated_clk  (output_clk)
  );

  always_ff @(posedge clk) begin
    stage_valid <= ~rst & in_valid;
    stage_first <= ~rst & in_first;
    stage_last <= ~rst & in_last;
    stage_emit <= ~rst & in_emit;
  end

  always_ff @(posedge stage_clk) begin
    stage_column <= in_column;
    for (int lane = 0; lane < LANES; lane++) begin
      stage_a[lane] <= in_a[lane];
      stage_b[lane] <= in_b[lane];
    end
  end

  always_ff @(posedge output_clk) begin
    previous_a <= stage_a[LANES-1];
    previous_b <= stage_b[LANES-1];
  end

  // neighbors
  logic        next_present;
  logic [11:0] left_a;
  logic [11:0] left_b;
  logic [11:0] right_a;
  logic [11:0] right_b;

  assign next_present = in_valid & ~in_first;
  assign left_a = stage_first ? stage_a[1] : previous_a;
  assign left_b = stage_first ? stage_b[1] : previous_b;
  assign right_a = next_present ? in_a[0] : stage_a[0];
  assign right_b = next_present ? in_b[0] : stage_b[0];

  // averages, rounded half up
  logic [11:0] average_45;
  logic [11:0] average_90;
  logic [11:0] average_0;
  logic [11:0] average_135;

  assign average_45 = 12'(({1'b0, left_a} + {1'b0, stage_a[1]} + 13'd1) >> 1);
  assign average_90 = 12'(({1'b0, left_b} + {1'b0, stage_b[1]} + 13'd1) >> 1);
  assign average_0 = 12'(({1'b0, stage_a[0]} + {1'b0, right_a} + 13'd1) >> 1);
  assign average_135 = 12'(({1'b0, stage_b[0]} + {1'b0, right_b} + 13'd1) >> 1);

  // output stage, edge 5
  always_ff @(posedge clk) begin
    out_valid <= ~rst & stage_valid;
    out_first <= ~rst & stage_first;
    out_last <= ~rst & stage_last;
    out_emit <= ~rst & stage_emit;
  end

  always_ff @(posedge output_clk) begin
    out_column <= stage_column;
    out_i0[0] <= stage_a[0];
    out_i135[0] <= stage_b[0];
    out_i45[0] <= average_45;
    out_i90[0] <= average_90;
    out_i45[1] <= stage_a[1];
    out_i90[1] <= stage_b[1];
    out_i0[1] <= average_0;
    out_i135[1] <= average_135;
  end

endmodule
