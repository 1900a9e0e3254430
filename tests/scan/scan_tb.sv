// Scan shift through every chain of the final netlist
`timescale 1ns / 1ps
module scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;
  localparam int MAX_CYCLES = 4096;

  logic         clk_pix = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_pix_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         pix_valid = 1'b0;
  logic [1:0]   pix_type = 2'd0;
  logic [47:0]  pix_data = 48'd0;
  logic         out_ready = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = 8'd0;
  wire          out_valid;
  wire          out_first;
  wire          out_last;
  wire  [159:0] out_data;
  wire  [2:0]   stat_err;
  wire  [7:0]   scan_out;

  cashew_pol dut (
      .clk_pix  (clk_pix),
      .clk_fab  (clk_fab),
      .rst_pix_n(rst_pix_n),
      .rst_fab_n(rst_fab_n),
      .pix_valid(pix_valid),
      .pix_type (pix_type),
      .pix_data (pix_data),
      .out_ready(out_ready),
      .out_valid(out_valid),
      .out_first(out_first),
      .out_last (out_last),
      .out_data (out_data),
      .stat_err (stat_err),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .scan_in  (scan_in),
      .scan_out (scan_out)
  );

  // 100 MHz shift clock; clk_fab stays low, since test_mode takes clk_pix to the clk_fab tree
  always #5 clk_pix = ~clk_pix;

  int      length [CHAINS];
  bit      pattern[CHAINS][MAX_CYCLES];
  int      checked[CHAINS];
  int      errors [CHAINS];
  int      longest;
  int      value;
  int      cycles;
  bit      inverted;
  bit      expected;
  logic [15:0] lfsr;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1) begin
        $display("no length for chain %0d", k);
        $display("SCAN FAIL");
        $finish;
      end
      length[k] = value;
      longest = (length[k] > longest) ? length[k] : longest;
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("chains longer than the bench allows");
      $display("SCAN FAIL");
      $finish;
    end

    // A different pseudo-random pattern for each chain
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 16'hace1 ^ (16'h1111 * (k + 1));
      for (int c = 0; c < cycles; c++) begin
        pattern[k][c] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      checked[k] = 0;
      errors[k] = 0;
    end

    // Inputs change and outputs are sampled at the falling edge. After rising edge p, scan_out of
    // a chain of L flops holds the bit shifted in at edge p - L + 1, inverted when L is odd,
    // because every SDFH stage drives its next SI from QN.
    @(negedge clk_pix);
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (c >= length[k]) begin
          inverted = length[k] % 2;
          expected = pattern[k][c - length[k]] ^ inverted;
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, c, scan_out[k], expected);
            end
            errors[k]++;
          end
        end
        scan_in[k] = pattern[k][c];
      end
      @(negedge clk_pix);
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d errors", k, length[k],
               (length[k] % 2) ? "inverting" : "not inverting", checked[k], errors[k]);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] > 0 || checked[k] < EXTRA) begin
        $display("SCAN FAIL");
        $finish;
      end
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
