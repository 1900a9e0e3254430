// Four-state reset check: no control output is unknown after reset
`timescale 1ns/1ps
module xcheck_tb;

  logic         clk_pix;
  logic         rst_pix_n;
  logic         rst_fab_n;
  logic         pix_valid;
  logic [1:0]   pix_type;
  logic [47:0]  pix_data;
  logic         clk_fab;
  logic         out_ready;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic [159:0] out_data;
  logic [2:0]   stat_err;
  logic [7:0]   scan_out;

  cashew_pol dut (
    .clk_pix   (clk_pix),
    .rst_pix_n (rst_pix_n),
    .rst_fab_n (rst_fab_n),
    .pix_valid (pix_valid),
    .pix_type  (pix_type),
    .pix_data  (pix_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .clk_fab   (clk_fab),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_last  (out_last),
    .out_data  (out_data),
    .out_ready (out_ready),
    .stat_err  (stat_err),
    .scan_out  (scan_out)
  );

  string bad;
  bit checking;
  int fab_edges;
  int unknown_edges;
  int seed;

  initial begin
    clk_pix = 1'b0;
    forever #0.5 clk_pix = ~clk_pix;
  end

  initial begin
    clk_fab = 1'b0;
    #0.37;
    forever #0.8 clk_fab = ~clk_fab;
  end

  // Icarus misjudges $isunknown of a concatenation, so the outputs are gathered first
  logic [5:0] controls;

  assign controls = {out_valid, out_first, out_last, stat_err};

  always @(posedge clk_fab) begin
    if (checking) begin
      fab_edges++;
      if ($isunknown(controls)) begin
        if (unknown_edges < 5)
          $display("%0.3f ns: valid %b first %b last %b stat_err %b", $realtime, out_valid,
                   out_first, out_last, stat_err);
        unknown_edges++;
      end
    end
  end

  task automatic pixel_word(input logic [1:0] word_type);
    @(negedge clk_pix);
    pix_valid = 1'b1;
    pix_type = word_type;
    pix_data = {$random(seed), $random(seed)};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_pix);
      pix_valid = 1'b0;
      pix_type = 2'd0;
    end
  endtask

  initial begin
    checking = 1'b0;
    fab_edges = 0;
    unknown_edges = 0;
    seed = 7;
    if (!$value$plusargs("bad=%s", bad))
      bad = "none";

    // both resets at the minimum length, 32 clk_pix and 20 clk_fab cycles
    rst_pix_n = (bad == "noreset");
    rst_fab_n = (bad == "noreset");
    pix_valid = 1'b0;
    pix_type = 2'd0;
    pix_data = '0;
    out_ready = 1'b1;
    #32.0;
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;
    checking = 1'b1;
    idle(20);

    // one line with the calibration table unloaded and cal_enable still 0
    pixel_word(2'd1);
    for (int i = 1; i < 1024; i++) begin
      pixel_word(2'd0);
      if (bad == "xvalid" && i == 500)
        pix_valid = 1'bx;
    end
    idle(200);

    $display("%0d clk_fab edges checked, %0d with an unknown control output", fab_edges, unknown_edges);
    if (fab_edges > 0 && unknown_edges == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
