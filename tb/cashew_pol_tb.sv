// Self-checking top-level testbench of Cashew-POL
module cashew_pol_tb;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int BEAT_DEPTH = 32768;
  localparam int LINE_DEPTH = 256;
  localparam int CHECK_DEPTH = 1024;
  localparam int CUT_DEPTH = 64;
  localparam int CUT_BEAT_DEPTH = 8192;
  localparam int ERROR_LIMIT = 10;
  localparam real FAB_PERIOD_NS = 1.6;
  localparam real FAB_OFFSET_NS = 0.37;

  // line states of the checker
  localparam int LINE_NONE = 0;
  localparam int LINE_CUT = 1;
  localparam int LINE_WHOLE = 2;

  logic         clk_pix;
  logic         rst_pix_n;
  logic         rst_fab_n;
  logic         pix_valid;
  logic [1:0]   pix_type;
  logic [47:0]  pix_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic         clk_fab;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic [159:0] out_data;
  logic         out_ready;
  logic [2:0]   stat_err;
  logic [7:0]   scan_out;

  cashew_pol dut (
    .clk_pix   (clk_pix),
    .rst_pix_n (rst_pix_n),
    .rst_fab_n (rst_fab_n),
    .pix_valid (pix_valid),
    .pix_type  (pix_type),
    .pix_data  (pix_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .clk_fab   (clk_fab),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_last  (out_last),
    .out_data  (out_data),
    .out_ready (out_ready),
    .stat_err  (stat_err),
    .scan_out  (scan_out)
  );

  // run setup
  string test_name;
  string case_name;
  real   period_ns;
  real   reset_ns;
  real   watchdog_ns;
  bit    setup_done;
  bit    strict;
  bit    ready_pattern;
  logic [2:0] expected_flags;

  // case files
  logic [51:0]  stimulus [STIMULUS_DEPTH];
  logic [161:0] expected [BEAT_DEPTH];
  logic [31:0]  counts [2];
  logic [31:0]  flag_word [1];
  int stimulus_count;
  int beat_count;

  // flag checkpoints, {stimulus line, expected flags}
  logic [35:0]  checks [CHECK_DEPTH];
  int check_count;
  int next_check;

  // expected lines and what became of them
  int  line_count;
  int  line_start [LINE_DEPTH];
  int  line_length [LINE_DEPTH];
  int  line_state [LINE_DEPTH];
  int  line_beats [LINE_DEPTH];
  bit  line_seen [LINE_DEPTH];
  real line_time [LINE_DEPTH];
  bit  allow_loss [LINE_DEPTH];
  bit  must_cut [LINE_DEPTH];
  bit  must_skip [LINE_DEPTH];

  // start-of-line words of the stimulus, and the beats that each line completes
  int sol_count;
  int sol_cycle [LINE_DEPTH];
  int sol_beats [LINE_DEPTH];

  // emitted cut lines, {start-of-line cycle, whole lines before it, listed beats, fewest and most
  // beats sent}, and their listed beats end to end
  logic [95:0]  cut_lines [CUT_DEPTH];
  logic [161:0] cut_beats [CUT_BEAT_DEPTH];
  int  cut_count;
  int  cut_beat_count;
  int  cut_cycle [CUT_DEPTH];
  int  cut_after [CUT_DEPTH];
  int  cut_listed [CUT_DEPTH];
  int  cut_fewest [CUT_DEPTH];
  int  cut_most [CUT_DEPTH];
  int  cut_offset [CUT_DEPTH];
  bit  cut_seen [CUT_DEPTH];
  int  next_cut;
  int  current_cut;
  int  cut_sent_count;

  // receiver
  int  next_line;
  int  current_line;
  int  position;
  bit  in_line;
  bit  unlisted;
  logic [161:0] unlisted_beats [512];
  int  beats_received;
  bit  armed;
  int  fab_low_edges;
  int  fab_high_edges;
  bit  holding;
  logic [161:0] held_beat;

  int  pix_cycle;
  bit  stimulus_done;
  int  error_count;

  function automatic void fail(input string message);
    error_count++;
    if (error_count > ERROR_LIMIT)
      return;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  endfunction

  function automatic real max_real(input real a, input real b);
    return (a > b) ? a : b;
  endfunction

  function automatic string describe(input logic [161:0] want, input logic [161:0] seen);
    for (int m = 0; m < 4; m++) begin
      if (want[40 * m +: 40] != seen[40 * m +: 40])
        return $sformatf("site %0d S0 %0d DoLP %0d AoP %0d, seen S0 %0d DoLP %0d AoP %0d", m,
                         want[40 * m +: 16], want[40 * m + 16 +: 12], want[40 * m + 28 +: 12],
                         seen[40 * m +: 16], seen[40 * m + 16 +: 12], seen[40 * m + 28 +: 12]);
    end
    return $sformatf("first %b last %b, seen first %b last %b", want[161], want[160], seen[161], seen[160]);
  endfunction

  // A whole line that does not match the next expected line is compared with it beat by beat.
  function automatic void report_unexpected_line();
    int shown;

    if (!strict || next_line >= line_count) begin
      fail("a whole line arrived that is not expected");
      return;
    end
    shown = 0;
    for (int j = 0; j < 512; j++) begin
      if (unlisted_beats[j] != expected[line_start[next_line] + j]) begin
        if (shown < 3)
          fail($sformatf("line %0d beat %0d: expected %s", next_line, j,
                         describe(expected[line_start[next_line] + j], unlisted_beats[j])));
        shown++;
      end
    end
    $display("line %0d differs in %0d of 512 beats", next_line, shown);
    line_state[next_line] = LINE_CUT;
    next_line++;
  endfunction

  // clocks
  initial begin
    clk_pix = 1'b0;
    wait (setup_done);
    forever #(period_ns / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    clk_fab = 1'b0;
    wait (setup_done);
    #(FAB_OFFSET_NS);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  // pixel stream, one stimulus line per clk_pix cycle
  task automatic apply_word(input logic [51:0] word);
    rst_pix_n = word[51];
    pix_valid = word[50];
    pix_type = word[49:48];
    pix_data = word[47:0];
  endtask

  // The case places a checkpoint only where the flags have been settled long enough to
  // cross into clk_fab, so stat_err is sampled in the same cycle as the stimulus line.
  function automatic void check_flags(input int line);
    while (next_check < check_count && int'(checks[next_check][35:4]) == line) begin
      if (stat_err !== checks[next_check][2:0])
        fail($sformatf("stat_err %b at stimulus line %0d, expected %b", stat_err, line, checks[next_check][2:0]));
      next_check++;
    end
  endfunction

  initial begin
    wait (setup_done);
    pix_cycle = 0;
    apply_word(stimulus[0]);
    check_flags(0);
    for (int i = 1; i < stimulus_count; i++) begin
      @(negedge clk_pix);
      pix_cycle = i;
      apply_word(stimulus[i]);
      check_flags(i);
    end
    @(negedge clk_pix);
    pix_cycle = stimulus_count;
    apply_word({1'b1, 1'b0, 2'b00, 48'h0});
    stimulus_done = 1'b1;
  end

  // out_ready drive, changed on the falling edge
  task automatic drive_ready(input logic value, input int cycles);
    repeat (cycles) begin
      @(negedge clk_fab);
      out_ready = value;
    end
  endtask

  initial begin
    wait (setup_done);
    if (ready_pattern) begin
      forever begin
        drive_ready(1'b1, 4);
        drive_ready(1'b0, 1);
      end
    end
  end

  // checker
  // A cut line sends the beats that it completed. The case lists those whose data is fixed, and
  // they are compared. After a clk_pix reset any number of them may be lost, and the last one may
  // hold the cut column, so the beats that the case does not list are only held to the count.
  function automatic int find_cut_line(input logic [161:0] beat);
    for (int c = next_cut; c < cut_count; c++) begin
      if (strict && cut_after[c] != next_line)
        break;
      if (cut_listed[c] > 0 ? beat == cut_beats[cut_offset[c]] : cut_most[c] > 0)
        return c;

      // a line that must be sent is taken even when its first beat differs, to show the difference
      if (strict && cut_fewest[c] > 0)
        return c;
    end
    return -1;
  endfunction

  function automatic void check_cut_beat(input logic [161:0] beat);
    int c;
    logic [161:0] want;

    c = current_cut;
    if (position < cut_listed[c]) begin
      want = cut_beats[cut_offset[c] + position];
      if (beat != want)
        fail($sformatf("cut line at stimulus cycle %0d beat %0d: expected %s", cut_cycle[c], position,
                       describe(want, beat)));
    end else if (beat[160]) begin
      fail($sformatf("cut line at stimulus cycle %0d beat %0d has out_last", cut_cycle[c], position));
    end
  endfunction

  function automatic void end_cut_line();
    int compared;

    compared = (position < cut_listed[current_cut]) ? position : cut_listed[current_cut];
    $display("%0.3f ns: cut line at stimulus cycle %0d sent %0d beats, %0d of them compared", $realtime,
             cut_cycle[current_cut], position, compared);
    if (strict && position < cut_fewest[current_cut])
      fail($sformatf("cut line at stimulus cycle %0d ends after %0d beats, expected %0d",
                     cut_cycle[current_cut], position, cut_fewest[current_cut]));
    cut_sent_count++;
  endfunction

  // Cut lines due before expected line k are judged when line k starts and at the end of the run.
  function automatic void pass_cut_lines(input int k);
    while (next_cut < cut_count && cut_after[next_cut] <= k) begin
      if (strict && !cut_seen[next_cut] && cut_fewest[next_cut] > 0)
        fail($sformatf("cut line at stimulus cycle %0d was not sent", cut_cycle[next_cut]));
      next_cut++;
    end
  endfunction

  function automatic void cut_line(input string reason);
    if (in_line) begin
      in_line = 1'b0;
      if (unlisted && current_cut >= 0) begin
        end_cut_line();
      end else if (unlisted) begin
        fail($sformatf("a cut line of %0d beats matches no cut line of the case", position));
      end else begin
        line_state[current_line] = LINE_CUT;
        line_beats[current_line] = position;
        if (strict)
          fail($sformatf("line %0d cut at beat %0d (%s)", current_line, position, reason));
      end
    end
  endfunction

  function automatic void take_beat(input logic [161:0] beat);
    int k;
    logic [161:0] want;

    beats_received++;

    if (beat[161]) begin
      cut_line("out_first before out_last");
      k = next_line;
      if (!strict)
        while (k < line_count && beat != expected[line_start[k]])
          k++;
      if (k < line_count && beat == expected[line_start[k]]) begin
        current_line = k;
        next_line = k + 1;
        unlisted = 1'b0;
        line_seen[k] = 1'b1;
        line_time[k] = $realtime;
        line_state[k] = LINE_CUT;
        pass_cut_lines(k);
      end else begin
        unlisted = 1'b1;
        unlisted_beats[0] = beat;
        current_cut = find_cut_line(beat);
        if (current_cut >= 0) begin
          cut_seen[current_cut] = 1'b1;
          next_cut = current_cut + 1;
          position = 0;
          check_cut_beat(beat);
        end
      end
      position = 1;
      in_line = 1'b1;
    end else begin
      if (!in_line) begin
        fail($sformatf("beat without out_first after a line ended or was cut: %h", beat));
        return;
      end
      if (unlisted) begin
        if (position < 512)
          unlisted_beats[position] = beat;
        if (current_cut >= 0)
          check_cut_beat(beat);
      end else begin
        want = expected[line_start[current_line] + position];
        if (beat != want)
          fail($sformatf("line %0d beat %0d: expected %s", current_line, position, describe(want, beat)));
      end
      position++;
    end

    if (in_line && !unlisted && position == line_length[current_line]) begin
      line_state[current_line] = LINE_WHOLE;
      in_line = 1'b0;
    end
    if (in_line && unlisted && current_cut >= 0 && position >= cut_most[current_cut]) begin
      in_line = 1'b0;
      end_cut_line();
    end
    if (in_line && unlisted && current_cut < 0 && (beat[160] || position >= 512)) begin
      in_line = 1'b0;
      if (position == 512 && beat[160])
        report_unexpected_line();
      else
        fail($sformatf("a line that is not expected ends with beat %0d: out_last %b", position - 1, beat[160]));
    end
  endfunction

  always @(posedge clk_fab) begin
    if (setup_done) begin
      if (rst_fab_n) begin
        fab_high_edges++;
        fab_low_edges = 0;
      end else begin
        fab_low_edges++;
        fab_high_edges = 0;
      end
      if (fab_low_edges >= 4)
        armed = 1'b1;

      if (armed) begin
        if ($isunknown({out_valid, out_first, out_last, stat_err}))
          fail($sformatf("unknown control output: valid %b first %b last %b stat_err %b",
                         out_valid, out_first, out_last, stat_err));

        // clk_fab reset
        if (fab_low_edges >= 4) begin
          if (out_valid !== 1'b0)
            fail("out_valid high while rst_fab_n is low");
          if (stat_err !== 3'b000)
            fail($sformatf("stat_err %b while rst_fab_n is low", stat_err));
        end
        if (fab_low_edges == 4)
          cut_line("clk_fab reset");
        if (fab_high_edges >= 1 && fab_high_edges <= 3 && out_valid !== 1'b0)
          fail($sformatf("out_valid high at clk_fab edge %0d after rst_fab_n rose", fab_high_edges));

        // handshake
        if (holding && rst_fab_n) begin
          if (out_valid !== 1'b1)
            fail("out_valid fell before the beat was taken");
          else if ({out_first, out_last, out_data} !== held_beat)
            fail($sformatf("beat changed before it was taken: %h then %h", held_beat,
                           {out_first, out_last, out_data}));
        end
        holding = out_valid && !out_ready && rst_fab_n;
        held_beat = {out_first, out_last, out_data};

        if (out_valid && out_ready)
          take_beat({out_first, out_last, out_data});
      end
    end
  end

  // case files
  task automatic load_case();
    string path;

    path = {"tests/cases/", case_name, "/"};
    counts[0] = 0;
    counts[1] = 0;
    flag_word[0] = 0;
    $readmemh({path, "count.hex"}, counts);
    $readmemh({path, "flags.hex"}, flag_word);
    stimulus_count = counts[0];
    beat_count = counts[1];
    if (stimulus_count < 1 || stimulus_count > STIMULUS_DEPTH)
      $fatal(1, "BENCH FAIL: %scount.hex gives %0d stimulus lines", path, stimulus_count);
    if (beat_count > BEAT_DEPTH)
      $fatal(1, "BENCH FAIL: %scount.hex gives %0d beats", path, beat_count);
    // all ones marks a line that the file did not fill
    for (int i = 0; i < stimulus_count; i++)
      stimulus[i] = '1;
    $readmemh({path, "stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    if (stimulus[stimulus_count - 1] == '1)
      $fatal(1, "BENCH FAIL: %sstimulus.hex is shorter than count.hex says", path);
    if (beat_count > 0) begin
      for (int i = 0; i < beat_count; i++)
        expected[i] = '1;
      $readmemh({path, "expected.hex"}, expected, 0, beat_count - 1);
      if (expected[beat_count - 1] == '1)
        $fatal(1, "BENCH FAIL: %sexpected.hex is shorter than count.hex says", path);
    end
    expected_flags = flag_word[0][2:0];

    // Runs that stall or reset clk_fab change the flags themselves, so only the other
    // runs take the checkpoints, and for them the file must be there.
    check_count = 0;
    if (strict) begin
      int handle;

      handle = $fopen({path, "checks.hex"}, "r");
      if (handle == 0)
        $fatal(1, "BENCH FAIL: %schecks.hex is missing", path);
      $fclose(handle);
      for (int i = 0; i < CHECK_DEPTH; i++)
        checks[i] = '1;
      $readmemh({path, "checks.hex"}, checks);
      while (check_count < CHECK_DEPTH && checks[check_count] != '1)
        check_count++;
      for (int i = 0; i < check_count; i++)
        if (int'(checks[i][35:4]) >= stimulus_count || (i > 0 && checks[i][35:4] <= checks[i - 1][35:4]))
          $fatal(1, "BENCH FAIL: %schecks.hex line %0d is out of order or beyond the stimulus", path, i);
    end

    // emitted cut lines and the beats listed for them
    begin
      int handle;

      handle = $fopen({path, "cut_lines.hex"}, "r");
      if (handle == 0)
        $fatal(1, "BENCH FAIL: %scut_lines.hex is missing", path);
      $fclose(handle);
      handle = $fopen({path, "cut_beats.hex"}, "r");
      if (handle == 0)
        $fatal(1, "BENCH FAIL: %scut_beats.hex is missing", path);
      $fclose(handle);
    end
    for (int i = 0; i < CUT_DEPTH; i++)
      cut_lines[i] = '1;
    $readmemh({path, "cut_lines.hex"}, cut_lines);
    cut_count = 0;
    while (cut_count < CUT_DEPTH && cut_lines[cut_count] != '1)
      cut_count++;
    cut_beat_count = 0;
    for (int c = 0; c < cut_count; c++) begin
      cut_cycle[c] = int'(cut_lines[c][95:64]);
      cut_after[c] = int'(cut_lines[c][63:48]);
      cut_listed[c] = int'(cut_lines[c][47:32]);
      cut_fewest[c] = int'(cut_lines[c][31:16]);
      cut_most[c] = int'(cut_lines[c][15:0]);
      cut_offset[c] = cut_beat_count;
      cut_seen[c] = 1'b0;
      cut_beat_count += cut_listed[c];
      if (cut_cycle[c] >= stimulus_count || cut_most[c] >= 512 || cut_listed[c] > cut_most[c]
          || cut_fewest[c] > cut_most[c] || (c > 0 && cut_cycle[c] <= cut_cycle[c - 1]))
        $fatal(1, "BENCH FAIL: %scut_lines.hex line %0d is inconsistent", path, c);
    end
    if (cut_beat_count > CUT_BEAT_DEPTH)
      $fatal(1, "BENCH FAIL: %scut_lines.hex lists %0d beats", path, cut_beat_count);
    if (cut_beat_count > 0) begin
      for (int i = 0; i < cut_beat_count; i++)
        cut_beats[i] = '1;
      $readmemh({path, "cut_beats.hex"}, cut_beats, 0, cut_beat_count - 1);
      if (cut_beats[cut_beat_count - 1] == '1)
        $fatal(1, "BENCH FAIL: %scut_beats.hex is shorter than cut_lines.hex says", path);
    end

    // expected lines, split at out_first
    line_count = 0;
    for (int b = 0; b < beat_count; b++) begin
      if (expected[b][161]) begin
        if (line_count >= LINE_DEPTH)
          $fatal(1, "BENCH FAIL: more than %0d expected lines", LINE_DEPTH);
        line_start[line_count] = b;
        line_length[line_count] = 0;
        line_count++;
      end
      if (line_count == 0)
        $fatal(1, "BENCH FAIL: expected beat 0 lacks out_first");
      line_length[line_count - 1]++;
    end

    for (int c = 0; c < cut_count; c++)
      if (cut_after[c] > line_count)
        $fatal(1, "BENCH FAIL: %scut_lines.hex line %0d follows more lines than the case has", path, c);

    $display("case %s: %0d stimulus cycles, %0d beats in %0d lines, flags %b, %0d flag checkpoints, %0d cut lines",
             case_name, stimulus_count, beat_count, line_count, expected_flags, check_count, cut_count);
  endtask

  // lines of the stimulus, each with the beats that it completes
  task automatic scan_stimulus();
    int words;

    sol_count = 0;
    words = 0;
    for (int i = 0; i < stimulus_count; i++) begin
      if (stimulus[i][51:48] == 4'b1101) begin
        if (sol_count >= LINE_DEPTH)
          $fatal(1, "BENCH FAIL: more than %0d lines in the stimulus", LINE_DEPTH);
        sol_cycle[sol_count] = i;
        sol_beats[sol_count] = 0;
        sol_count++;
        words = 1;
      end else if (words > 0 && words < 1024 && stimulus[i][51:48] == 4'b1100) begin
        words++;
        sol_beats[sol_count - 1] = words / 2;
      end else begin
        words = 0;
      end
    end
    $display("stimulus: %0d lines, %0d of them cut", sol_count, count_cut_lines());
  endtask

  // Each cut line of the case must start at a start-of-line word of the stimulus and complete as
  // many beats there as the case says.
  task automatic match_cut_lines();
    int s;

    for (int c = 0; c < cut_count; c++) begin
      s = 0;
      while (s < sol_count && sol_cycle[s] != cut_cycle[c])
        s++;
      if (s >= sol_count || sol_beats[s] != cut_most[c])
        $fatal(1, "BENCH FAIL: cut line at stimulus cycle %0d does not match the stimulus", cut_cycle[c]);
    end
  endtask

  function automatic int count_cut_lines();
    int n;

    n = 0;
    for (int i = 0; i < sol_count; i++)
      if (sol_beats[i] < 512)
        n++;
    return n;
  endfunction

  // clk_fab reset of the minimum length
  task automatic pulse_fab_reset();
    rst_fab_n = 1'b0;
    #(reset_ns);
    rst_fab_n = 1'b1;
  endtask

  function automatic void target_current_line(input string what);
    if (!in_line)
      fail($sformatf("%s did not find a line in progress", what));
    else
      must_cut[current_line] = 1'b1;
  endfunction

  // rst_fab_n alone, mid-line, the second time with beats waiting in the FIFO, and then ending
  // shortly before the first beat of a line. After rst_fab_n rises, its synchronizer, the read
  // side's step back to run and the write side's view of it take at most 4 clk_fab and 4 clk_pix
  // cycles, and the first beat needs 4 more clk_fab cycles to reach the port. So a line whose
  // first beat is due at least 12 clk_fab cycles after rst_fab_n rises must arrive whole.
  real release_margins [2] = '{20.23, 23.41};

  // A clk_fab reset of about three lines, held while clk_pix keeps emitting. The write side must
  // take no beat until both resets have ended, so the FIFO cannot overflow behind the stopped read
  // side. The reset ends shortly before the first beat of a line is due, which must then arrive
  // whole, as must the line after it. Lines due during the reset may be lost.
  localparam real LONG_RESET_MARGIN_NS = 21.07;

  bit  long_released;
  int  long_line;
  int  long_second_line;
  real long_release_ns;
  real long_check_ns;

  // expected start of line k, from the start of an earlier line
  function automatic real due_time(input int line, input int k);
    int first_line;

    first_line = sol_count - line_count;
    return line_time[line] + (sol_cycle[k + first_line] - sol_cycle[line + first_line]) * period_ns;
  endfunction

  task automatic long_fab_reset(input int line);
    int valid_edges;
    int fab_edges;
    int due_count;
    real due_ns;

    if (line + 5 >= line_count)
      $fatal(1, "BENCH FAIL: stream case too short for the long clk_fab reset");
    wait (line_seen[line]);
    #(300.29);
    target_current_line("long clk_fab reset");
    long_release_ns = due_time(line, line + 3) - LONG_RESET_MARGIN_NS;
    $display("long clk_fab reset at %0.3f ns in line %0d beat %0d", $realtime, current_line, position);

    // out_valid low from the fourth edge
    valid_edges = 0;
    fab_edges = 0;
    rst_fab_n = 1'b0;
    while ($realtime + FAB_PERIOD_NS < long_release_ns) begin
      @(posedge clk_fab);
      fab_edges++;
      if (fab_edges >= 4 && out_valid !== 1'b0)
        valid_edges++;
    end
    #(long_release_ns - $realtime);
    rst_fab_n = 1'b1;
    if (valid_edges > 0)
      fail($sformatf("out_valid high at %0d clk_fab edges during the long clk_fab reset", valid_edges));

    // lines lost to the reset
    due_count = 0;
    long_second_line = -1;
    for (int k = line + 1; long_second_line < 0; k++) begin
      due_ns = due_time(line, k);
      if (due_ns < long_release_ns + 12.0 * FAB_PERIOD_NS)
        allow_loss[k] = 1'b1;
      if (due_ns > long_release_ns)
        due_count++;
      if (due_count == 2) begin
        long_second_line = k;
        long_check_ns = due_time(line, k + 1) + 100.0;
      end
    end
    $display("long clk_fab reset released at %0.3f ns after %0d clk_fab edges, %0.3f ns before line %0d is due",
             $realtime, fab_edges, due_time(line, line + 3) - $realtime, line + 3);
    long_line = line;
    long_released = 1'b1;
  endtask

  // whole lines after the long reset, checked beside the rest of the run
  initial begin
    int whole_after;

    @(posedge long_released);
    #(long_check_ns - $realtime);
    whole_after = 0;
    for (int k = long_line + 1; k <= long_second_line; k++) begin
      if (line_state[k] == LINE_WHOLE && line_time[k] > long_release_ns)
        whole_after++;
      else if (!allow_loss[k] || k == long_second_line)
        fail($sformatf("line %0d not whole after the long clk_fab reset", k));
    end
    $display("%0.3f ns: %0d whole lines since the long clk_fab reset", $realtime, whole_after);
    if (whole_after < 1)
      fail("no whole line after the long clk_fab reset");
    if (stat_err[1] !== 1'b0)
      fail("overflow flag set by the long clk_fab reset");
  end

  task automatic run_fabreset();
    int targets [2] = '{4, 10};
    int k;
    int first_line;
    real line_ns;
    real start_ns;

    foreach (targets[i]) begin
      wait (line_seen[targets[i]]);
      #(300.0 + 0.41 * i);
      if (i == 1)
        drive_ready(1'b0, 10);
      target_current_line("clk_fab reset");
      $display("clk_fab reset at %0.3f ns in line %0d beat %0d, out_ready %b", $realtime, current_line,
               position, out_ready);
      if (i == 1) begin
        fork
          pulse_fab_reset();
          begin
            drive_ready(1'b0, 10);
            drive_ready(1'b1, 1);
          end
        join
      end else begin
        pulse_fab_reset();
      end
      if (i == 0)
        long_fab_reset(5);
    end

    first_line = sol_count - line_count;
    foreach (release_margins[i]) begin
      k = 13 + 3 * i;
      wait (line_seen[k]);
      line_ns = (sol_cycle[k + 1 + first_line] - sol_cycle[k + first_line]) * period_ns;
      start_ns = line_time[k] + line_ns;
      #(start_ns - release_margins[i] - reset_ns - $realtime);
      $display("clk_fab reset at %0.3f ns, ending %0.3f ns before the expected start of line %0d",
               $realtime, release_margins[i], k + 1);
      pulse_fab_reset();
    end
  endtask

  // out_ready stalls, first within the budget, then beyond it
  task automatic run_stalls();
    wait (line_seen[3]);
    #(500.07);
    $display("stalls within the budget from %0.3f ns", $realtime);
    repeat (30) begin
      drive_ready(1'b0, 15);
      drive_ready(1'b1, 60);
    end
    drive_ready(1'b1, 100);
    if (stat_err[1] !== 1'b0)
      fail("overflow flag set by stalls within the budget");

    wait (line_seen[9]);
    #(200.07);
    target_current_line("stall beyond the budget");
    $display("stall beyond the budget at %0.3f ns in line %0d beat %0d", $realtime, current_line, position);
    drive_ready(1'b0, 15);
    drive_ready(1'b1, 15);
    drive_ready(1'b0, 15);
    drive_ready(1'b1, 21);
    if (stat_err[1] !== 1'b1)
      fail("overflow flag not set by a stall beyond the budget");
  endtask

  // rst_fab_n swept over the start of a line, then both resets together
  int first_emitted;
  int both_line;
  int both_cycle;

  task automatic run_resets();
    int k;
    real line_ns;
    real start_ns;
    real assert_ns;

    for (int i = 0; i < 8; i++) begin
      k = 2 * i + 1;
      wait (line_seen[k]);
      line_ns = (sol_cycle[k + 1 + first_emitted] - sol_cycle[k + first_emitted]) * period_ns;
      start_ns = line_time[k] + line_ns;
      assert_ns = start_ns + (i - 5) * FAB_PERIOD_NS + 0.11 + 0.17 * i;
      #(assert_ns - $realtime);
      allow_loss[k + 1] = 1'b1;
      $display("clk_fab reset at %0.3f ns, %0.3f ns from the expected start of line %0d",
               $realtime, assert_ns - start_ns, k + 1);
      pulse_fab_reset();
    end

    wait (pix_cycle == both_cycle);
    rst_fab_n = 1'b0;
    $display("both resets at %0.3f ns in line %0d beat %0d", $realtime, current_line, position);
    wait (pix_cycle == both_cycle + 32);
    rst_fab_n = 1'b1;
  endtask

  // A clk_pix reset of the minimum length is placed in the stimulus, with a CTRL write late in the
  // next blanking that enables lines again with the two-line delay. The line in progress is cut, and
  // the next two lines only prime the aligner.
  task automatic place_pix_reset(input int line, input int cycle);
    int header_cycle;

    header_cycle = sol_cycle[line] + 1024 + 56;
    if (line + 3 >= sol_count || line < first_emitted || header_cycle < cycle + 40
        || header_cycle > sol_cycle[line + 1] - 8 || stimulus[header_cycle][50] !== 1'b0)
      $fatal(1, "BENCH FAIL: no room for a clk_pix reset in line %0d", line);

    for (int i = cycle; i < cycle + 32; i++)
      stimulus[i][51] = 1'b0;

    // cal_enable and a two-line delay
    stimulus[header_cycle] = {1'b1, 1'b1, 2'd3, 4'd1, 4'd0, 8'h00, 32'h0000_0003};

    must_cut[line - first_emitted] = 1'b1;
    must_skip[line + 1 - first_emitted] = 1'b1;
    must_skip[line + 2 - first_emitted] = 1'b1;
  endtask

  // both resets mid-line near the end of the stream
  task automatic prepare_resets();
    first_emitted = sol_count - line_count;
    both_line = sol_count - 5;
    if (first_emitted < 0 || both_line - first_emitted < 17)
      $fatal(1, "BENCH FAIL: stream case too short for the reset run");
    both_cycle = sol_cycle[both_line] + 400;
    place_pix_reset(both_line, both_cycle);

    // the rest of the cut line arrives as pixel words outside a line
    expected_flags = 3'b100;
  endtask

  // rst_pix_n while the end of a line is still on its way to the FIFO, one clk_pix cycle later each
  // time, alone at first and then overlapped by rst_fab_n
  int pixsweep_cycle [5];
  int pixsweep_fab_offset [5] = '{0, 0, 16, -16, 31};

  task automatic prepare_pixsweep();
    int line;

    first_emitted = sol_count - line_count;
    if (first_emitted < 0 || sol_count < 23)
      $fatal(1, "BENCH FAIL: stream case too short for the clk_pix reset sweep");
    for (int i = 0; i < 5; i++) begin
      line = 3 + 4 * i;
      pixsweep_cycle[i] = sol_cycle[line] + 1024 + 5 + i;
      place_pix_reset(line, pixsweep_cycle[i]);
      $display("clk_pix reset from cycle %0d, %0d cycles after the end of line %0d", pixsweep_cycle[i], 5 + i,
               line - first_emitted);
    end
    expected_flags = 3'b000;
  endtask

  task automatic run_pixsweep();
    for (int i = 2; i < 5; i++) begin
      wait (pix_cycle == pixsweep_cycle[i] + pixsweep_fab_offset[i]);
      $display("clk_fab reset from cycle %0d", pix_cycle);
      pulse_fab_reset();
    end
  endtask

  // end of run
  task automatic final_checks();
    int whole;
    int cut;
    int missing;
    real rate;
    int rate_lines;
    real first_ns;
    real last_ns;

    if (in_line && unlisted && current_cut >= 0)
      cut_line("end of run");
    if (in_line)
      fail($sformatf("line unfinished at the end, %0d beats received", position));
    pass_cut_lines(line_count);
    if (out_valid !== 1'b0)
      fail("a beat is still offered at the end");
    if (next_check != check_count)
      fail($sformatf("%0d of %0d flag checkpoints were not reached", check_count - next_check, check_count));

    whole = 0;
    cut = 0;
    missing = 0;
    rate_lines = 0;
    for (int k = 0; k < line_count; k++) begin
      case (line_state[k])
        LINE_WHOLE: whole++;
        LINE_CUT: cut++;
        default: missing++;
      endcase
      if (line_state[k] == LINE_CUT && !strict)
        $display("line %0d cut after %0d beats", k, line_beats[k]);
      if (line_state[k] == LINE_NONE && !strict)
        $display("line %0d not sent", k);
      if (line_state[k] != LINE_WHOLE && !allow_loss[k] && !must_cut[k] && !must_skip[k])
        fail($sformatf("line %0d %s", k, (line_state[k] == LINE_CUT) ? "cut" : "missing"));
      if (must_cut[k] && line_state[k] == LINE_WHOLE)
        fail($sformatf("line %0d arrived whole although it was cut", k));
      if (must_skip[k] && line_state[k] != LINE_NONE)
        fail($sformatf("line %0d was sent although it is not emitted", k));
      if (line_seen[k]) begin
        if (rate_lines == 0)
          first_ns = line_time[k];
        last_ns = line_time[k];
        rate_lines++;
      end
    end

    if (stat_err !== expected_flags)
      fail($sformatf("stat_err %b at the end, expected %b", stat_err, expected_flags));

    $display("run %s: %0d beats, lines whole %0d cut %0d missing %0d of %0d, cut lines sent %0d of %0d, stat_err %b",
             test_name, beats_received, whole, cut, missing, line_count, cut_sent_count, cut_count, stat_err);

    if (test_name == "workload") begin
      if (rate_lines < 2) begin
        fail("too few lines for the line rate");
      end else begin
        rate = (rate_lines - 1) * 1.0e6 / (last_ns - first_ns);
        $display("FIGURE line_rate_khz %0.1f", rate);
      end
    end
  endtask

  initial begin
    setup_done = 1'b0;
    stimulus_done = 1'b0;
    long_released = 1'b0;
    error_count = 0;
    armed = 1'b0;
    holding = 1'b0;
    held_beat = '0;
    in_line = 1'b0;
    unlisted = 1'b0;
    next_cut = 0;
    current_cut = -1;
    cut_sent_count = 0;
    next_line = 0;
    next_check = 0;
    check_count = 0;
    current_line = 0;
    position = 0;
    beats_received = 0;
    fab_low_edges = 0;
    fab_high_edges = 0;
    pix_cycle = 0;
    for (int k = 0; k < LINE_DEPTH; k++) begin
      line_state[k] = LINE_NONE;
      line_beats[k] = 0;
      line_seen[k] = 1'b0;
      line_time[k] = 0.0;
      allow_loss[k] = 1'b0;
      must_cut[k] = 1'b0;
      must_skip[k] = 1'b0;
    end

    rst_fab_n = 1'b0;
    rst_pix_n = 1'b0;
    pix_valid = 1'b0;
    pix_type = 2'b00;
    pix_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    out_ready = 1'b1;

    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    case (test_name)
      "workload", "config", "framing", "delay", "arith", "pixreset": case_name = test_name;
      "fabreset", "stalls", "resets", "pixsweep": case_name = "stream";
      default: $fatal(1, "BENCH FAIL: unknown test %s", test_name);
    endcase
    strict = (case_name != "stream");
    ready_pattern = strict && test_name != "workload";
    load_case();
    if (test_name == "stalls")
      expected_flags = expected_flags | 3'b010;
    if (test_name == "fabreset")
      expected_flags[1] = 1'b0;
    scan_stimulus();
    match_cut_lines();
    if (test_name == "resets") begin
      prepare_resets();
      scan_stimulus();
    end
    if (test_name == "pixsweep") begin
      prepare_pixsweep();
      scan_stimulus();
    end

    // a reset lasts 32 clk_pix cycles and 20 clk_fab cycles, whichever is longer
    reset_ns = max_real(32.0 * period_ns, 20.0 * FAB_PERIOD_NS);
    watchdog_ns = stimulus_count * period_ns + 20000.0;
    $display("run %s on case %s, clk_pix %0.3f ns, clk_fab %0.3f ns", test_name, case_name,
             period_ns, FAB_PERIOD_NS);
    setup_done = 1'b1;

    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
        $finish;
      end
      begin
        #(max_real(48.0 * period_ns, reset_ns + 8.0) + 0.13);
        rst_fab_n = 1'b1;
      end
      case (test_name)
        "fabreset": run_fabreset();
        "stalls": run_stalls();
        "resets": run_resets();
        "pixsweep": run_pixsweep();
        default: ;
      endcase
    join_none

    wait (stimulus_done);
    repeat (500) @(posedge clk_fab);
    final_checks();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
