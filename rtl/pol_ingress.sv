// Ingress of Cashew-POL: input port, line framing, packet parser and register file.
// The port register takes every word, and the stage behind it decides what the word is. A pixel
// word belongs to a line only if it follows the line's start-of-line word without a gap, so the
// registered site stream itself (valid and not last) tells whether a line is open. Payload words of
// a calibration load are assembled in cal_word, and the third word of a column raises cal_write one
// edge after the port register took it, at the same delay as a site.
module pol_ingress #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // west port
    input  logic        pix_valid,
    input  logic [1:0]  pix_type,
    input  logic [47:0] pix_data,

    // site stream, edge 1
    output logic        site_valid,
    output logic        site_first,
    output logic        site_last,
    output logic        site_emit,
    output logic [9:0]  site_column,
    output logic [11:0] site_a [LANES],
    output logic [11:0] site_b [LANES],
    output logic        line_cut,
    output logic        delay_two,

    // calibration write, edge 1
    output logic [LANES-1:0] cal_write,
    output logic [9:0]  cal_address,
    output logic [116:0] cal_word,

    // status
    input  logic        parity_error,
    input  logic        fifo_overflow,
    output logic [2:0]  stat_flags
);

  localparam logic [1:0] TypePixel = 2'd0;
  localparam logic [1:0] TypeStart = 2'd1;
  localparam logic [1:0] TypePayload = 2'd2;
  localparam logic [1:0] TypeHeader = 2'd3;

  localparam logic [3:0] OpcodeRegister = 4'd1;
  localparam logic [3:0] OpcodeLoad = 4'd2;

  localparam logic [3:0] AddressCtrl = 4'd0;
  localparam logic [3:0] AddressStatusClear = 4'd1;

  localparam logic [9:0] LastColumn = 10'd1023;
  localparam logic [4:0] MinBlank = 5'd16;

  // input port register
  logic        port_valid;
  logic [1:0]  port_type;
  logic [47:0] port_data;

  always_ff @(posedge clk) begin
    port_valid <= pix_valid & ~rst;
  end

  always_ff @(posedge clk) begin
    port_type <= pix_type;
    port_data <= pix_data;
  end

  // word decode
  logic pixel_word;
  logic start_word;
  logic payload_word;
  logic header_word;

  assign pixel_word = port_valid & (port_type == TypePixel);
  assign start_word = port_valid & (port_type == TypeStart);
  assign payload_word = port_valid & (port_type == TypePayload);
  assign header_word = port_valid & (port_type == TypeHeader);

  // line framing
  logic in_line;
  logic line_word;
  logic stray_word;
  logic cut;
  logic line_end;

  assign in_line = site_valid & ~site_last;
  assign line_word = pixel_word & in_line;
  assign stray_word = pixel_word & ~in_line;
  assign cut = in_line & ~pixel_word;
  assign line_end = line_word & (site_column == LastColumn - 10'd1);

  // Blanking is counted from the last word of the previous line, complete or cut. The count starts
  // full after reset, so the first line is never taken for a short blanking.
  logic [4:0] blank_count;
  logic       short_blank;

  always_ff @(posedge clk) begin
    if (rst) begin
      blank_count <= MinBlank;
    end else if (line_word | start_word) begin
      blank_count <= 5'd0;
    end else if (blank_count != MinBlank) begin
      blank_count <= blank_count + 5'd1;
    end
  end

  assign short_blank = blank_count != MinBlank;

  // register file
  logic       cal_enable;
  logic       line_delay;
  logic [3:0] opcode;
  logic [3:0] register_address;
  logic       register_write;
  logic [2:0] status_clear;

  assign opcode = port_data[47:44];
  assign register_address = port_data[43:40];
  assign register_write = header_word & ~in_line & (opcode == OpcodeRegister);

  assign status_clear = (register_write & (register_address == AddressStatusClear)) ? port_data[2:0] : 3'b000;

  // priming and emit decision
  logic [1:0] prime_count;
  logic       restart;
  logic       primed;
  logic       emit;

  assign restart = cut | stray_word | (start_word & (short_blank | (line_delay != delay_two)));
  assign primed = prime_count[1] | (prime_count[0] & ~line_delay);
  assign emit = cal_enable & primed & ~restart;

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      prime_count <= 2'd0;
    end else if (line_end & ~prime_count[1]) begin
      prime_count <= prime_count + 2'd1;
    end
  end

  // site stream
  logic site_load;
  logic site_clk;

  assign site_load = line_word | start_word;

  pol_clock_gate u_site_gate (
      .clk        (clk),
      .enable     (rst | site_load),
      .test_enable(scan_en),
      .gated_clk  (site_clk)
  );

  always_ff @(posedge clk) begin
    site_valid <= ~rst & site_load;
    site_first <= ~rst & start_word;
    site_last <= ~rst & line_end;
    line_cut <= ~rst & cut;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      site_emit <= 1'b0;
      delay_two <= 1'b0;
    end else if (start_word) begin
      site_emit <= emit;
      delay_two <= line_delay;
    end
  end

  always_ff @(posedge site_clk) begin
    if (rst | start_word) begin
      site_column <= 10'd0;
    end else begin
      site_column <= site_column + 10'd1;
    end
  end

  // lane split
  for (genvar lane = 0; lane < LANES; lane++) begin : g_split
    always_ff @(posedge site_clk) begin
      site_a[lane] <= port_data[24*lane +: 12];
      site_b[lane] <= port_data[24*lane + 12 +: 12];
    end
  end

  // packet parser
  logic        load_open;
  logic [1:0]  load_phase;
  logic [10:0] load_column;
  logic [7:0]  load_remaining;
  logic        load_start;
  logic        load_broken;
  logic        reserved_header;
  logic        payload_taken;
  logic        payload_orphan;
  logic        column_done;
  logic        load_done;

  assign load_start = header_word & ~in_line & (opcode == OpcodeLoad);
  assign reserved_header = header_word & ~in_line & (opcode != OpcodeLoad) & (opcode != OpcodeRegister);
  assign load_broken = load_open & (header_word | start_word | pixel_word);
  assign payload_taken = payload_word & ~in_line & load_open;
  assign payload_orphan = payload_word & ~in_line & ~load_open;
  assign column_done = payload_taken & (load_phase == 2'd2);
  assign load_done = column_done & (load_remaining == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_open <= 1'b0;
    end else if (load_start) begin
      load_open <= 1'b1;
    end else if (load_broken | load_done) begin
      load_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | load_start | column_done) begin
      load_phase <= 2'd0;
    end else if (payload_taken) begin
      load_phase <= load_phase + 2'd1;
    end
  end

  // register file and load position
  // The register file shares its gate with the load position, because two flops alone would not
  // pay for a gate and both groups change only on configuration words.
  logic config_clk;

  pol_clock_gate u_config_gate (
      .clk        (clk),
      .enable     (rst | register_write | load_start | column_done),
      .test_enable(scan_en),
      .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cal_enable <= 1'b0;
      line_delay <= 1'b0;
    end else if (register_write & (register_address == AddressCtrl)) begin
      cal_enable <= port_data[0];
      line_delay <= port_data[1];
    end
  end

  always_ff @(posedge config_clk) begin
    if (rst) begin
      load_column <= 11'd0;
      load_remaining <= 8'd0;
    end else if (load_start) begin
      load_column <= port_data[26:16];
      load_remaining <= port_data[7:0];
    end else if (column_done) begin
      load_column <= load_column + 11'd1;
      load_remaining <= load_remaining - 8'd1;
    end
  end

  // calibration word, one payload word at a time
  logic [47:0] word_low;
  logic [47:0] word_middle;
  logic [20:0] word_high;
  logic        word_low_clk;
  logic        word_middle_clk;
  logic        word_high_clk;

  pol_clock_gate u_word_low_gate (
      .clk        (clk),
      .enable     (payload_taken & (load_phase == 2'd0)),
      .test_enable(scan_en),
      .gated_clk  (word_low_clk)
  );

  pol_clock_gate u_word_middle_gate (
      .clk        (clk),
      .enable     (payload_taken & (load_phase == 2'd1)),
      .test_enable(scan_en),
      .gated_clk  (word_middle_clk)
  );

  pol_clock_gate u_word_high_gate (
      .clk        (clk),
      .enable     (column_done),
      .test_enable(scan_en),
      .gated_clk  (word_high_clk)
  );

  always_ff @(posedge word_low_clk) begin
    word_low <= port_data;
  end

  always_ff @(posedge word_middle_clk) begin
    word_middle <= port_data;
  end

  always_ff @(posedge word_high_clk) begin
    word_high <= port_data[20:0];
    cal_address <= load_column[10:1];
  end

  assign cal_word = {word_high, word_middle, word_low};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write
    always_ff @(posedge clk) begin
      cal_write[lane] <= ~rst & column_done & (load_column[0] == 1'(lane));
    end
  end

  // sticky status flags
  logic [2:0] flag_set;
  logic       framing_error;

  assign framing_error = cut | stray_word | (start_word & short_blank) | reserved_header | payload_orphan | load_broken;
  assign flag_set = {framing_error, fifo_overflow, parity_error};

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_flags <= 3'b000;
    end else begin
      stat_flags <= (stat_flags & ~status_clear) | flag_set;
    end
  end

endmodule
