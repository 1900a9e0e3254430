// Latency from the input port register to the FIFO write, per column of the workload case
module latency_tb;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int LINE_DEPTH = 64;
  localparam int LINE_WORDS = 1024;
  localparam int LINE_BEATS = 512;

  logic         clk_pix;
  logic         rst_pix_n;
  logic         rst_fab_n;
  logic         pix_valid;
  logic [1:0]   pix_type;
  logic [47:0]  pix_data;
  logic         clk_fab;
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
    .out_ready (1'b1),
    .stat_err  (stat_err),
    .scan_out  (scan_out)
  );

  logic [51:0] stimulus [STIMULUS_DEPTH];
  logic [31:0] counts [2];
  int stimulus_count;
  int beat_count;
  int limit;
  string case_name;

  // clk_pix edge of the port register for every word of every line
  int word_edge [LINE_DEPTH][LINE_WORDS];
  int sol_count;
  int line_index;
  int word_index;
  bit in_line;
  int edge_number;
  int beats_seen;
  int first_emitted;
  int worst [2];
  int measured [2];
  bit done;

  initial begin
    clk_pix = 1'b0;
    forever #0.5 clk_pix = ~clk_pix;
  end

  initial begin
    clk_fab = 1'b0;
    #0.37;
    forever #0.8 clk_fab = ~clk_fab;
  end

  always @(posedge clk_pix)
    edge_number <= edge_number + 1;

  // ports and the FIFO write, read between edges
  always @(negedge clk_pix) begin
    int line;
    int beat;
    int column;
    int word;
    int latency;

    if (dut.u_ingress.port_valid && dut.u_ingress.port_type == 2'd1) begin
      line_index = sol_count;
      sol_count++;
      word_index = 0;
      in_line = (line_index < LINE_DEPTH);
      if (in_line)
        word_edge[line_index][0] = edge_number;
    end else if (dut.u_ingress.port_valid && dut.u_ingress.port_type == 2'd0 && in_line
                 && word_index < LINE_WORDS - 1) begin
      word_index++;
      word_edge[line_index][word_index] = edge_number;
    end else begin
      in_line = 1'b0;
    end

    // the entry is written at the edge after beat_write is seen
    if (dut.beat_write) begin
      line = first_emitted + beats_seen / LINE_BEATS;
      beat = beats_seen % LINE_BEATS;
      beats_seen++;
      if (line < sol_count && line < LINE_DEPTH) begin
        for (int site = 0; site < 4; site++) begin
          column = 4 * beat + site;
          word = column / 2;
          latency = edge_number + 1 - word_edge[line][word];
          if (latency > worst[site % 2])
            worst[site % 2] = latency;
          measured[site % 2]++;
        end
      end
    end
  end

  initial begin
    edge_number = 0;
    sol_count = 0;
    line_index = 0;
    word_index = 0;
    in_line = 1'b0;
    beats_seen = 0;
    worst = '{0, 0};
    measured = '{0, 0};
    if (!$value$plusargs("limit=%d", limit))
      limit = 42;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";

    counts[0] = 0;
    counts[1] = 0;
    $readmemh({"tests/cases/", case_name, "/count.hex"}, counts);
    stimulus_count = counts[0];
    beat_count = counts[1];
    if (stimulus_count < 1 || stimulus_count > STIMULUS_DEPTH || beat_count < LINE_BEATS) begin
      $display("LATENCY FAIL: cannot read tests/cases/%s", case_name);
      $finish;
    end
    $readmemh({"tests/cases/", case_name, "/stimulus.hex"}, stimulus, 0, stimulus_count - 1);

    // emitted lines are the last ones of the case
    first_emitted = 0;
    for (int i = 0; i < stimulus_count; i++)
      if (stimulus[i][51:48] == 4'b1101)
        first_emitted++;
    first_emitted = first_emitted - beat_count / LINE_BEATS;

    rst_fab_n = 1'b0;
    {rst_pix_n, pix_valid, pix_type, pix_data} = stimulus[0];
    for (int i = 1; i < stimulus_count; i++) begin
      @(negedge clk_pix);
      if (i == 48)
        rst_fab_n = 1'b1;
      {rst_pix_n, pix_valid, pix_type, pix_data} = stimulus[i];
    end
    repeat (100) @(negedge clk_pix);

    $display("%0d beats, %0d and %0d columns measured, limit %0d", beats_seen, measured[0], measured[1], limit);
    $display("latency lane0 %0d lane1 %0d", worst[0], worst[1]);
    if (beats_seen == beat_count && measured[0] == beat_count * 2 && measured[1] == beat_count * 2
        && worst[0] > 0 && worst[0] <= limit && worst[1] > 0 && worst[1] <= limit)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

endmodule
