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

  // Targeted flops and watched synchronizer inputs, generated from the scan order
  `include "capture_targets.svh"

  int    target_pattern [TARGETS];
  int    target_chain [TARGETS];
  int    target_position [TARGETS];
  logic  target_value [TARGETS];
  string target_name [TARGETS];
  logic  target_shifted [TARGETS];
  logic  target_inverted [TARGETS];
  string watched_name [WATCHED];
  int    watched_changes [WATCHED];
  logic  [WATCHED-1:0] watched_before;
  logic  [WATCHED-1:0] watched_after;

  `include "capture_target_list.svh"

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
  // A targeted flop takes the bit shifted in at cycle longest - 1 - position. Its value is known
  // only after the first load shows whether the chain inverts it on the way in.
  task automatic shift_cycle(int pattern, int cycle);
    for (int k = 0; k < CHAINS; k++) begin
      if (pattern > 0 && cycle < length[k]) begin
        $fdisplay(dump, "%0d %0d %0d %b", pattern - 1, k, length[k] - 1 - cycle, scan_out[k]);
        if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1) begin
          unknown++;
        end
      end
      scan_in[k] = (pattern < patterns) ? next_bit(k) : 1'b0;
      for (int t = 0; t < TARGETS; t++) begin
        if (target_chain[t] == k && cycle == longest - 1 - target_position[t]) begin
          if (pattern > 0 && target_pattern[t] == pattern) begin
            scan_in[k] = target_value[t] ^ target_inverted[t];
          end
          target_shifted[t] = scan_in[k];
        end
      end
    end
    @(negedge clk_pix);
  endtask

  // After a load: learn the inversions from the first pattern, check the targets of the others
  task automatic check_targets(int pattern);
    for (int t = 0; t < TARGETS; t++) begin
      if (target_state[t] !== 1'b0 && target_state[t] !== 1'b1) begin
        $display("target %s is unknown after the load of pattern %0d", target_name[t], pattern);
        finish_with("CAPTURE FAIL");
      end
      if (pattern == 0) begin
        target_inverted[t] = target_state[t] ^ target_shifted[t];
      end else if (target_pattern[t] == pattern && target_state[t] !== target_value[t]) begin
        $display("target %s holds %b after the load of pattern %0d, not %b", target_name[t],
                 target_state[t], pattern, target_value[t]);
        finish_with("CAPTURE FAIL");
      end
    end
  endtask

  // A watched D input counts as changed where it is known on both sides of the capture edge.
  task automatic count_changes();
    for (int w = 0; w < WATCHED; w++) begin
      if ((watched_before[w] === 1'b0 || watched_before[w] === 1'b1)
          && (watched_after[w] === 1'b0 || watched_after[w] === 1'b1)
          && watched_before[w] !== watched_after[w]) begin
        watched_changes[w]++;
      end
    end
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
    describe_targets();
    for (int t = 0; t < TARGETS; t++) begin
      if (target_pattern[t] < 1 || target_pattern[t] >= patterns || target_chain[t] < 0
          || target_chain[t] >= CHAINS || target_position[t] < 0 || target_position[t] >= length[target_chain[t]]) begin
        $display("target %s does not fit %0d patterns and the chain lengths", target_name[t], patterns);
        finish_with("CAPTURE FAIL");
      end
    end
    for (int w = 0; w < WATCHED; w++) begin
      watched_changes[w] = 0;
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
    // The last pass only unloads. The D input of each watched flop is read at the falling edges
    // around the capture pulse.
    unknown = 0;
    @(negedge clk_pix);
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        shift_cycle(pattern, cycle);
      end
      if (pattern < patterns) begin
        check_targets(pattern);
        watched_before = watched_input;
        scan_en = 1'b0;
        @(negedge clk_pix);
        watched_after = watched_input;
        scan_en = 1'b1;
        count_changes();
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
    for (int w = 0; w < WATCHED; w++) begin
      $display("watch %s changed at capture in %0d of %0d patterns", watched_name[w], watched_changes[w],
               patterns);
    end
    $display("simulation done at %.1f ns", $realtime);
    $finish;
  end

endmodule
