// Line A aligner of one lane.
// Line A samples are packed ten to a word and written into a ring of two line slots in the lane's
// SRAM, and the samples of the line one or two lines back are read from the same SRAM. Within each
// word of ten samples the read of the next word is issued at sample 8 and the write of the finished
// word at sample 9, so the single port never sees both, and with a two-line delay every word is read
// before the current line overwrites it. Word 0 of a line is read ahead in the first blanking cycle
// after the previous line, because the 2-cycle latency leaves no cycle for it once the line starts.
module pol_align (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        delay_two,
    // The ring needs no action on a cut, since the ingress restarts priming and a cut line is not
    // read back for an emitted line.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        line_cut,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic        in_emit,
    input  logic [9:0]  in_column,
    input  logic [11:0] in_a,
    input  logic [11:0] in_b,

    output logic        out_valid,
    output logic        out_first,
    output logic        out_last,
    output logic        out_emit,
    output logic [9:0]  out_column,
    output logic [11:0] out_a,
    output logic [11:0] out_b
);

  localparam int Samples = 10;
  localparam logic [3:0] ReadSample = 4'd8;
  localparam logic [3:0] WriteSample = 4'd9;

  // sample and word position
  logic [3:0] sample;
  logic [6:0] word;
  logic [3:0] sample_next;
  logic [6:0] word_next;
  logic       word_full;

  assign sample = in_first ? 4'd0 : sample_next;
  assign word = in_first ? 7'd0 : word_next;
  assign word_full = sample == WriteSample;

  // The sample position, the slot and the middle stage share one gate, because they change only
  // with a sample or in reset.
  logic stage_clk;

  pol_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (rst | in_valid),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      sample_next <= 4'd0;
      word_next <= 7'd0;
    end else begin
      sample_next <= word_full ? 4'd0 : sample + 4'd1;
      word_next <= word + {6'd0, word_full};
    end
  end

  // Every line takes the other slot. The line read back is the previous one (other slot) with a
  // one-line delay, or the one before it (same slot) with a two-line delay.
  logic slot;
  logic read_slot;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      slot <= 1'b0;
    end else if (in_first) begin
      slot <= ~slot;
    end
  end

  assign read_slot = delay_two ? slot : ~slot;

  // pack register, one gate for each sample since each is written once in ten cycles
  logic [11:0] pack [Samples];

  for (genvar s = 0; s < Samples; s++) begin : g_pack
    logic        pack_clk;
    logic [11:0] stored;

    pol_clock_gate u_pack_gate (
        .clk        (clk),
        .enable     (in_valid & (sample == 4'(s))),
        .test_enable(scan_en),
        .gated_clk  (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      stored <= in_a;
    end

    assign pack[s] = stored;
  end

  // SRAM port
  logic        stage_valid;
  logic        write_now;
  logic        read_now;
  logic        ahead_now;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [127:0] write_data;
  logic [127:0] read_data;

  assign write_now = in_valid & (word_full | in_last);
  assign read_now = in_valid & (sample == ReadSample);
  assign ahead_now = ~in_valid & stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= write_now | read_now | ahead_now;
      sram_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      sram_address <= {slot, word};
    end else if (read_now) begin
      sram_address <= {read_slot, word + 7'd1};
    end else begin
      sram_address <= {~read_slot, 7'd0};
    end
  end

  assign write_data[127:120] = 8'd0;

  for (genvar s = 0; s < Samples; s++) begin : g_write_data
    assign write_data[12*s +: 12] = pack[s];
  end

  pol_sram_256x128 u_sram (
      .clk       (clk),
      .enable    (sram_enable),
      .write     (sram_write),
      .address   (sram_address),
      .write_data(write_data),
      .read_data (read_data)
  );

  // Read data is X except in the cycle after a read, so only a registered read flag loads it.
  logic        read_made;
  logic [11:0] held [Samples];
  logic        held_clk;

  always_ff @(posedge clk) begin
    read_made <= ~rst & sram_enable & ~sram_write;
  end

  pol_clock_gate u_held_gate (
      .clk        (clk),
      .enable     (read_made),
      .test_enable(scan_en),
      .gated_clk  (held_clk)
  );

  for (genvar s = 0; s < Samples; s++) begin : g_held
    always_ff @(posedge held_clk) begin
      held[s] <= read_data[12*s +: 12];
    end
  end

  // middle stage, edge 2
  logic       stage_first;
  logic       stage_last;
  logic       stage_emit;
  logic [9:0] stage_column;
  logic [11:0] stage_b;
  logic [3:0] stage_sample;

  always_ff @(posedge clk) begin
    stage_valid <= ~rst & in_valid;
    stage_first <= ~rst & in_first;
    stage_last <= ~rst & in_last;
    stage_emit <= ~rst & in_emit;
  end

  always_ff @(posedge stage_clk) begin
    stage_column <= in_column;
    stage_b <= in_b;
    stage_sample <= sample;
  end

  // output stage, edge 3
  logic output_clk;

  pol_clock_gate u_output_gate (
      .clk        (clk),
      .enable     (stage_valid),
      .test_enable(scan_en),
      .gated_clk  (output_clk)
  );

  always_ff @(posedge clk) begin
    out_valid <= ~rst & stage_valid;
    out_first <= ~rst & stage_first;
    out_last <= ~rst & stage_last;
    out_emit <= ~rst & stage_emit;
  end

  always_ff @(posedge output_clk) begin
    out_column <= stage_column;
    out_b <= stage_b;
    out_a <= held[stage_sample];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] read_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  assign read_spare = read_data[127:120];

endmodule
