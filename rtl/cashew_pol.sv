// Cashew-POL: polarization line-scan reconstructor for one 2,048-column segment
module cashew_pol #(
    parameter int LANES = 2
) (
    // west edge
    input  logic         clk_pix,
    input  logic         rst_pix_n,
    input  logic         rst_fab_n,
    input  logic         pix_valid,
    input  logic [1:0]   pix_type,
    input  logic [47:0]  pix_data,
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */

    // east edge
    input  logic         clk_fab,
    output logic         out_valid,
    output logic         out_first,
    output logic         out_last,
    output logic [159:0] out_data,
    input  logic         out_ready,
    output logic [2:0]   stat_err,
    output logic [7:0]   scan_out
);

  // The input word carries two sites, one for each lane, so no other lane count can be built.
  if (LANES != 2) begin : g_lanes_unsupported
    $fatal(1, "cashew_pol: LANES = %0d is not supported, only LANES = 2 is built", LANES);
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // clocks and resets
  logic clk_fab_tree;
  logic rst_pix;
  logic rst_fab;

  pol_reset_sync u_pix_reset (
      .clk  (clk_pix),
      .rst_n(rst_pix_n),
      .rst  (rst_pix)
  );

  pol_clock_mux u_fab_clock_mux (
      .clk_func (clk_fab),
      .clk_test (clk_pix),
      .test_mode(test_mode),
      .clk_out  (clk_fab_tree)
  );

  pol_reset_sync u_fab_reset (
      .clk  (clk_fab_tree),
      .rst_n(rst_fab_n),
      .rst  (rst_fab)
  );

  // ingress, edge 1
  logic             site_valid;
  logic             site_first;
  logic             site_last;
  logic             site_emit;
  logic [9:0]       site_column;
  logic [11:0]      site_a [LANES];
  logic [11:0]      site_b [LANES];
  logic             line_cut;
  logic             delay_two;
  logic [LANES-1:0] cal_write;
  logic [9:0]       cal_address;
  logic [116:0]     cal_word;
  logic             parity_error;
  logic             fifo_overflow;
  logic [2:0]       stat_flags;

  pol_ingress #(
      .LANES(LANES)
  ) u_ingress (
      .clk          (clk_pix),
      .rst          (rst_pix),
      .scan_en      (scan_en),
      .pix_valid    (pix_valid),
      .pix_type     (pix_type),
      .pix_data     (pix_data),
      .site_valid   (site_valid),
      .site_first   (site_first),
      .site_last    (site_last),
      .site_emit    (site_emit),
      .site_column  (site_column),
      .site_a       (site_a),
      .site_b       (site_b),
      .line_cut     (line_cut),
      .delay_two    (delay_two),
      .cal_write    (cal_write),
      .cal_address  (cal_address),
      .cal_word     (cal_word),
      .parity_error (parity_error),
      .fifo_overflow(fifo_overflow),
      .stat_flags   (stat_flags)
  );

  // aligned sites, edge 3
  logic        aligned_valid [LANES];
  logic        aligned_first [LANES];
  logic        aligned_last [LANES];
  logic        aligned_emit [LANES];
  logic [9:0]  aligned_column [LANES];
  logic [11:0] aligned_a [LANES];
  logic [11:0] aligned_b [LANES];

  // interpolated sites, edge 5
  logic        site5_valid;
  logic        site5_first;
  logic        site5_last;
  logic        site5_emit;
  logic [9:0]  site5_column;
  logic [11:0] site5_i0 [LANES];
  logic [11:0] site5_i45 [LANES];
  logic [11:0] site5_i90 [LANES];
  logic [11:0] site5_i135 [LANES];

  // calibrated sites, edge 10
  logic        stokes_valid [LANES];
  logic        stokes_first [LANES];
  logic        stokes_last [LANES];
  logic        stokes_emit [LANES];
  logic [15:0] stokes_s0 [LANES];
  logic signed [15:0] stokes_s1 [LANES];
  logic signed [15:0] stokes_s2 [LANES];
  logic [LANES-1:0] lane_parity_error;

  // polar vectors, edge 18
  logic        vector_valid [LANES];
  logic        vector_first [LANES];
  logic        vector_last [LANES];
  logic        vector_emit [LANES];
  logic [15:0] vector_s0 [LANES];
  logic [22:0] vector_magnitude [LANES];
  logic [15:0] vector_angle [LANES];

  // results, edge 25
  logic        result_valid [LANES];
  logic        result_first [LANES];
  logic        result_last [LANES];
  logic        result_emit [LANES];
  logic [15:0] result_s0 [LANES];
  logic [11:0] result_dolp [LANES];
  logic [11:0] result_aop [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pol_align u_align (
        .clk       (clk_pix),
        .rst       (rst_pix),
        .scan_en   (scan_en),
        .delay_two (delay_two),
        .line_cut  (line_cut),
        .in_valid  (site_valid),
        .in_first  (site_first),
        .in_last   (site_last),
        .in_emit   (site_emit),
        .in_column (site_column),
        .in_a      (site_a[lane]),
        .in_b      (site_b[lane]),
        .out_valid (aligned_valid[lane]),
        .out_first (aligned_first[lane]),
        .out_last  (aligned_last[lane]),
        .out_emit  (aligned_emit[lane]),
        .out_column(aligned_column[lane]),
        .out_a     (aligned_a[lane]),
        .out_b     (aligned_b[lane])
    );

    pol_calib u_calib (
        .clk         (clk_pix),
        .rst         (rst_pix),
        .scan_en     (scan_en),
        .fetch_valid (site_valid & site_emit),
        .fetch_column(site_column),
        .write_valid (cal_write[lane]),
        .write_column(cal_address),
        .write_word  (cal_word),
        .in_valid    (site5_valid),
        .in_first    (site5_first),
        .in_last     (site5_last),
        .in_emit     (site5_emit),
        .in_column   (site5_column),
        .in_i0       (site5_i0[lane]),
        .in_i45      (site5_i45[lane]),
        .in_i90      (site5_i90[lane]),
        .in_i135     (site5_i135[lane]),
        .out_valid   (stokes_valid[lane]),
        .out_first   (stokes_first[lane]),
        .out_last    (stokes_last[lane]),
        .out_emit    (stokes_emit[lane]),
        .out_s0      (stokes_s0[lane]),
        .out_s1      (stokes_s1[lane]),
        .out_s2      (stokes_s2[lane]),
        .parity_error(lane_parity_error[lane])
    );

    pol_cordic u_cordic (
        .clk          (clk_pix),
        .rst          (rst_pix),
        .scan_en      (scan_en),
        .in_valid     (stokes_valid[lane]),
        .in_first     (stokes_first[lane]),
        .in_last      (stokes_last[lane]),
        .in_emit      (stokes_emit[lane]),
        .in_s0        (stokes_s0[lane]),
        .in_s1        (stokes_s1[lane]),
        .in_s2        (stokes_s2[lane]),
        .out_valid    (vector_valid[lane]),
        .out_first    (vector_first[lane]),
        .out_last     (vector_last[lane]),
        .out_emit     (vector_emit[lane]),
        .out_s0       (vector_s0[lane]),
        .out_magnitude(vector_magnitude[lane]),
        .out_angle    (vector_angle[lane])
    );

    pol_divide u_divide (
        .clk         (clk_pix),
        .rst         (rst_pix),
        .scan_en     (scan_en),
        .in_valid    (vector_valid[lane]),
        .in_first    (vector_first[lane]),
        .in_last     (vector_last[lane]),
        .in_emit     (vector_emit[lane]),
        .in_s0       (vector_s0[lane]),
        .in_magnitude(vector_magnitude[lane]),
        .in_angle    (vector_angle[lane]),
        .out_valid   (result_valid[lane]),
        .out_first   (result_first[lane]),
        .out_last    (result_last[lane]),
        .out_emit    (result_emit[lane]),
        .out_s0      (result_s0[lane]),
        .out_dolp    (result_dolp[lane]),
        .out_aop     (result_aop[lane])
    );
  end

  // Both lanes carry the same control, so the interpolator and the packer take lane 0's.
  pol_interp #(
      .LANES(LANES)
  ) u_interp (
      .clk       (clk_pix),
      .rst       (rst_pix),
      .scan_en   (scan_en),
      .in_valid  (aligned_valid[0]),
      .in_first  (aligned_first[0]),
      .in_last   (aligned_last[0]),
      .in_emit   (aligned_emit[0]),
      .in_column (aligned_column[0]),
      .in_a      (aligned_a),
      .in_b      (aligned_b),
      .out_valid (site5_valid),
      .out_first (site5_first),
      .out_last  (site5_last),
      .out_emit  (site5_emit),
      .out_column(site5_column),
      .out_i0    (site5_i0),
      .out_i45   (site5_i45),
      .out_i90   (site5_i90),
      .out_i135  (site5_i135)
  );

  assign parity_error = |lane_parity_error;

  // packer and FIFO write, edge 27
  logic         beat_write;
  logic [161:0] beat_word;

  pol_pack #(
      .LANES(LANES)
  ) u_pack (
      .clk       (clk_pix),
      .rst       (rst_pix),
      .scan_en   (scan_en),
      .in_valid  (result_valid[0]),
      .in_first  (result_first[0]),
      .in_last   (result_last[0]),
      .in_emit   (result_emit[0]),
      .in_s0     (result_s0),
      .in_dolp   (result_dolp),
      .in_aop    (result_aop),
      .beat_write(beat_write),
      .beat_word (beat_word)
  );

  logic         fifo_valid;
  logic [161:0] fifo_word;
  logic         fifo_ready;

  pol_cdc_fifo #(
      .WIDTH(162),
      .DEPTH(16)
  ) u_fifo (
      .write_clk     (clk_pix),
      .write_rst     (rst_pix),
      .scan_en       (scan_en),
      .write_valid   (beat_write),
      .write_word    (beat_word),
      .write_first   (beat_word[161]),
      .write_overflow(fifo_overflow),
      .read_clk      (clk_fab_tree),
      .read_rst      (rst_fab),
      .read_valid    (fifo_valid),
      .read_word     (fifo_word),
      .read_ready    (fifo_ready)
  );

  // egress, clk_fab
  pol_egress u_egress (
      .clk       (clk_fab_tree),
      .rst       (rst_fab),
      .scan_en   (scan_en),
      .fifo_valid(fifo_valid),
      .fifo_word (fifo_word),
      .fifo_ready(fifo_ready),
      .stat_flags(stat_flags),
      .out_valid (out_valid),
      .out_first (out_first),
      .out_last  (out_last),
      .out_data  (out_data),
      .out_ready (out_ready),
      .stat_err  (stat_err)
  );

endmodule
