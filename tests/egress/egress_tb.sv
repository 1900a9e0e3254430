// FIFO and egress against the interface's latency to out_valid, storage and stall budget
module egress_tb;

  localparam int LINE_BEATS = 512;
  localparam int LINE_CYCLES = 1104;
  localparam int FIRST_WRITE = 29;
  localparam int LAST_WRITE = 1051;
  localparam int MAX_LINES = 16;

  // run settings
  string test_name;
  string receiver;
  real   fab_period;
  real   fab_phase;
  int    limit;
  int    lines;
  int    seed;
  int    low_share;
  int    outside_share;
  bit    free_outside;
  bit    trace;

  logic         clk_pix;
  logic         clk_fab;
  logic         write_rst;
  logic         read_rst;
  logic         write_valid;
  logic [161:0] write_word;
  logic         write_overflow;
  logic         fifo_valid;
  logic [161:0] fifo_word;
  logic         fifo_ready;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic [159:0] out_data;
  logic         out_ready;
  logic [2:0]   stat_err;

  pol_cdc_fifo #(
    .WIDTH(162),
    .DEPTH(16)
  ) u_fifo (
    .write_clk     (clk_pix),
    .write_rst     (write_rst),
    .scan_en       (1'b0),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .write_first   (write_word[161]),
    .write_overflow(write_overflow),
    .read_clk      (clk_fab),
    .read_rst      (read_rst),
    .read_valid    (fifo_valid),
    .read_word     (fifo_word),
    .read_ready    (fifo_ready)
  );

  pol_egress u_egress (
    .clk       (clk_fab),
    .rst       (read_rst),
    .scan_en   (1'b0),
    .fifo_valid(fifo_valid),
    .fifo_word (fifo_word),
    .fifo_ready(fifo_ready),
    .stat_flags(3'b000),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_last  (out_last),
    .out_data  (out_data),
    .out_ready (out_ready),
    .stat_err  (stat_err)
  );

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 10)
      $display("FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "budget";
    if (!$value$plusargs("receiver=%s", receiver))
      receiver = "inside";
    if (!$value$plusargs("period=%f", fab_period))
      fab_period = 1.6;
    if (!$value$plusargs("phase=%f", fab_phase))
      fab_phase = 0.37;
    if (!$value$plusargs("limit=%d", limit))
      limit = 120;
    if (!$value$plusargs("lines=%d", lines))
      lines = 6;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("low_share=%d", low_share))
      low_share = 75;
    if (!$value$plusargs("outside_share=%d", outside_share))
      outside_share = low_share / 2;
    // The budget as first written, in which a low cycle outside the window cost nothing. Kept as
    // the bad input that the check must fail on.
    free_outside = $test$plusargs("free_outside");
    trace = $test$plusargs("trace");
    if (lines > MAX_LINES)
      $fatal(1, "EGRESS FAIL: at most %0d lines", MAX_LINES);
  end

  // clocks
  initial begin
    clk_pix = 1'b0;
    forever #0.5 clk_pix = ~clk_pix;
  end

  initial begin
    clk_fab = 1'b0;
    #(fab_phase);
    forever begin
      clk_fab = 1'b1;
      #(fab_period / 2.0);
      clk_fab = 1'b0;
      #(fab_period / 2.0);
    end
  end

  // resets, both long enough for the clear handshake
  initial begin
    write_rst = 1'b1;
    repeat (40) @(posedge clk_pix);
    write_rst <= 1'b0;
  end

  initial begin
    read_rst = 1'b1;
    #(fab_phase + 0.01);
    repeat (25) @(posedge clk_fab);
    read_rst <= 1'b0;
  end

  // write side
  // Line L's start-of-line word is taken at clk_pix edge line_edge(L), and beat j is written at
  // edge line_edge(L) + 29 + 2j. The latency test writes a single beat per slot instead.
  localparam int START_EDGE = 200;
  localparam int SINGLE_SPACING = 41;
  localparam int SINGLE_BEATS = 64;

  int  edge_number = 0;
  real window_start [MAX_LINES];
  real window_end [MAX_LINES];
  int  overflows = 0;
  int  writes = 0;
  bit  writes_done = 1'b0;

  function automatic logic [161:0] beat_word(input int line, input int beat);
    logic [31:0] tag;
    tag = {16'(line), 16'(beat)};
    return {beat == 0, beat == LINE_BEATS - 1, {5{tag}}};
  endfunction

  initial begin
    for (int line = 0; line < MAX_LINES; line++) begin
      window_start[line] = (START_EDGE + line * LINE_CYCLES + FIRST_WRITE) + 0.5;
      window_end[line] = (START_EDGE + line * LINE_CYCLES + LAST_WRITE) + 0.5;
    end
  end

  always @(posedge clk_pix) begin
    int offset;
    int line;
    int beat;

    edge_number <= edge_number + 1;
    if (write_overflow) begin
      overflows <= overflows + 1;
      if (overflows == 0)
        $display("first overflow at %0.3f ns, in line %0d", $realtime, (edge_number - START_EDGE) / LINE_CYCLES);
    end

    // inputs for the next edge, which is edge_number + 1
    write_valid <= 1'b0;
    offset = edge_number + 1 - START_EDGE;
    if (test_name == "latency") begin
      if (offset >= 0 && offset % SINGLE_SPACING == 0 && offset / SINGLE_SPACING < SINGLE_BEATS) begin
        write_valid <= 1'b1;
        write_word <= beat_word(offset / SINGLE_SPACING, 0);
      end
      writes_done <= offset >= SINGLE_SPACING * SINGLE_BEATS;
    end else begin
      line = offset >= 0 ? offset / LINE_CYCLES : -1;
      beat = offset - line * LINE_CYCLES - FIRST_WRITE;
      if (line >= 0 && line < lines && beat >= 0 && beat % 2 == 0 && beat / 2 < LINE_BEATS) begin
        write_valid <= 1'b1;
        write_word <= beat_word(line, beat / 2);
      end
      writes_done <= line >= lines;
    end
  end

  always @(posedge clk_pix)
    if (write_valid)
      writes++;

  // stall count of the interface, in tenths of a beat
  int  count = 0;
  int  count_peak = 0;
  bit  was_in_window = 1'b0;

  function automatic bit overlaps_window(input real start, input real stop);
    for (int line = 0; line < lines; line++)
      if (start <= window_end[line] && stop > window_start[line])
        return 1'b1;
    return 1'b0;
  endfunction

  // The random receiver draws from its own generator, so that a seed gives the same run on any
  // simulator.
  int unsigned random_state;

  function automatic int draw_percent();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return int'(random_state[30:16] % 100);
  endfunction

  function automatic bit choose_low(input bit in_window);
    bit allowed;
    allowed = count + 8 <= limit;
    if (free_outside && !in_window)
      return 1'b1;
    case (receiver)
      "inside": return in_window && allowed;
      "greedy": return allowed;
      default: return allowed && draw_percent() < (in_window ? low_share : outside_share);
    endcase
  endfunction

  // receiver and beat order
  int  received = 0;
  int  expect_line = 0;
  int  expect_beat = 0;

  initial begin
    out_ready = 1'b1;
    random_state = seed;
  end

  always @(posedge clk_fab) begin
    bit in_window;
    bit low;
    logic [31:0] tag;

    if (out_valid && out_ready && !read_rst) begin
      tag = out_data[31:0];
      received++;
      if (out_data !== {5{tag}})
        fail($sformatf("beat data %h is not five copies of its tag", out_data));
      if (out_first !== (tag[15:0] == 0) || out_last !== (tag[15:0] == LINE_BEATS - 1))
        fail($sformatf("line %0d beat %0d with first %b last %b", tag[31:16], tag[15:0], out_first, out_last));
      if (test_name == "hold" && expect_line == 0 && expect_beat == 18 && tag == {16'd1, 16'd0}) begin
        expect_line = 1;
        expect_beat = 0;
      end
      if (test_name != "latency") begin
        if (tag[31:16] != expect_line || tag[15:0] != expect_beat) begin
          fail($sformatf("line %0d beat %0d, expected line %0d beat %0d", tag[31:16], tag[15:0],
                         expect_line, expect_beat));
          expect_line = tag[31:16];
          expect_beat = tag[15:0];
        end
        expect_beat++;
        if (expect_beat == LINE_BEATS) begin
          expect_beat = 0;
          expect_line++;
        end
      end
    end

    // out_ready for the cycle that starts at this edge
    if (!read_rst && test_name == "budget") begin
      in_window = overlaps_window($realtime, $realtime + fab_period);
      low = choose_low(in_window);
      out_ready <= !low;
      if (low)
        count = free_outside && !in_window ? count : count + 8;
      else
        count = in_window ? count - 2 : count - 10;
      if (count < 0)
        count = 0;
      if (count > count_peak)
        count_peak = count;
      if (trace && in_window && !was_in_window)
        $display("window opens at %0.3f ns: count %0d tenths, %0d beats written and not received",
                 $realtime, count, writes - received);
      was_in_window = in_window;
    end else if (test_name == "hold") begin
      out_ready <= $realtime > window_end[0] + 30.0;
    end else begin
      out_ready <= 1'b1;
    end
  end

  // latency: out_valid rises at the third clk_fab edge after each single write
  int latency_checked = 0;

  always @(posedge clk_pix) begin
    if (test_name == "latency" && write_valid && !read_rst) begin
      fork
        begin
          int edges;
          edges = 0;
          while (edges < 6) begin
            @(posedge clk_fab);
            edges++;
            #0.01;
            if (out_valid)
              break;
          end
          if (edges != 3)
            fail($sformatf("out_valid rose at clk_fab edge %0d after a write", edges));
          latency_checked++;
        end
      join_none
    end
  end

  // end of run
  initial begin
    wait (writes_done);
    #(200.0 * fab_period);
    if (test_name == "latency") begin
      if (latency_checked != SINGLE_BEATS || received != SINGLE_BEATS)
        fail($sformatf("%0d of %0d single beats checked, %0d received", latency_checked, SINGLE_BEATS, received));
    end else if (test_name == "hold") begin
      // beats 0 to 17 of line 0, then every later line whole
      if (received != 18 + (lines - 1) * LINE_BEATS)
        fail($sformatf("%0d beats received, expected %0d", received, 18 + (lines - 1) * LINE_BEATS));
      if (overflows == 0)
        fail("no overflow with out_ready low through line 0");
    end else begin
      if (overflows != 0)
        fail($sformatf("%0d overflows with the stall count at or below %0d tenths", overflows, limit));
      if (received != lines * LINE_BEATS)
        fail($sformatf("%0d beats received, expected %0d", received, lines * LINE_BEATS));
    end
    if (writes == 0)
      fail("no beat was written");
    $display("run test=%s receiver=%s period=%0.5f phase=%0.3f limit=%0d: %0d written, %0d received, %0d overflows, count peak %0d",
             test_name, receiver, fab_period, fab_phase, limit, writes, received, overflows, count_peak);
    if (failures == 0)
      $display("EGRESS RUN PASS");
    else
      $display("EGRESS RUN FAIL");
    $finish;
  end

endmodule
