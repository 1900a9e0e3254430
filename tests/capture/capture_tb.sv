// Scan capture of the final netlist: load, one capture pulse, unload, for a few patterns
`timescale 1ns / 1ps
module capture_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  logic         clk_pix = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_pix_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         pix_valid = 1'b1;
  logic [1:0]   pix_type = 2'd1;
  logic [47:0]  pix_data = 48'h9c5_3a7_e18_46b;
  logic         out_ready = 1'b1;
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

  // 100 MHz on clk_pix in shift and capture alike. clk_fab stays low, since test_mode gives the
  // clk_fab tree clk_pix through the clock mux.
  always #5 clk_pix = ~clk_pix;

  // Shortest and longest delay from a clk_pix rising edge at the port to a change of each scan_out bit
  realtime last_edge = 0;
  realtime fastest[CHAINS];
  realtime slowest[CHAINS];
  int      changes[CHAINS];

  always @(posedge clk_pix) last_edge = $realtime;

  for (genvar k = 0; k < CHAINS; k++) begin : g_watch
    initial changes[k] = 0;
    always @(scan_out[k]) begin
      if ((scan_out[k] === 1'b0 || scan_out[k] === 1'b1) && $realtime > 0) begin
        if (changes[k] == 0 || $realtime - last_edge < fastest[k]) begin
          fastest[k] = $realtime - last_edge;
        end
        if (changes[k] == 0 || $realtime - last_edge > slowest[k]) begin
          slowest[k] = $realtime - last_edge;
        end
        changes[k]++;
      end
    end
  end

  int          length[CHAINS];
  int          longest;
  int          patterns;
  int          seed;
  int          value;
  int          dump;
  int          unknown;
  logic [31:0] state [CHAINS];
  string       dump_file;

  // xorshift32, one generator for each chain
  function automatic logic next_bit(int k);
    state[k] = state[k] ^ (state[k] << 13);
    state[k] = state[k] ^ (state[k] >> 17);
    state[k] = state[k] ^ (state[k] << 5);
    return state[k][0];
  endfunction

  task automatic finish_with(string verdict);
    $display("%s", verdict);
    $finish;
  endtask

  // One load cycle, with the bits of the previous pattern read on the way out. Inputs change and
  // scan_out is read at the falling edge, so both have half a period from the clock.
  task automatic shift_cycle(int pattern, int cycle);
    for (int k = 0; k < CHAINS; k++) begin
      if (pattern > 0 && cycle < length[k]) begin
        $fdisplay(dump, "%0d %0d %0d %b", pattern - 1, k, length[k] - 1 - cycle, scan_out[k]);
        if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1) begin
          unknown++;
        end
      end
      scan_in[k] = (pattern < patterns) ? next_bit(k) : 1'b0;
    end
    @(negedge clk_pix);
  endtask

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1 || value > MAX_LENGTH) begin
        $display("no usable length for chain %0d", k);
        finish_with("CAPTURE FAIL");
      end
      length[k] = value;
      longest = (length[k] > longest) ? length[k] : longest;
    end
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1) begin
      $display("no usable pattern count");
      finish_with("CAPTURE FAIL");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      $display("no seed given");
      finish_with("CAPTURE FAIL");
    end
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (k + 1);
    end
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $display("no dump file given");
      finish_with("CAPTURE FAIL");
    end
    dump = $fopen(dump_file, "w");
    if (dump == 0) begin
      $display("cannot write %s", dump_file);
      finish_with("CAPTURE FAIL");
    end

    // Load pattern p while pattern p - 1 leaves, then one capture pulse with scan_en low.
    // The last pass only unloads.
    unknown = 0;
    @(negedge clk_pix);
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        shift_cycle(pattern, cycle);
      end
      if (pattern < patterns) begin
        scan_en = 1'b0;
        @(negedge clk_pix);
        scan_en = 1'b1;
      end
    end
    $fclose(dump);

    $display("patterns %0d, seed %0d, %0d bits read, %0d unknown", patterns, seed,
             patterns * (length[0] + length[1] + length[2] + length[3] + length[4] + length[5]
                         + length[6] + length[7]), unknown);
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d scan_out delay %.1f to %.1f ps over %0d changes", k, fastest[k] * 1000.0,
               slowest[k] * 1000.0, changes[k]);
    end
    $display("simulation done at %.1f ns", $realtime);
    $finish;
  end

endmodule
