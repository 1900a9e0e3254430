// Packs the two lane results of two consecutive cycles into one 160-bit FIFO beat.
// A transport register takes the lanes near the FIFO. The even-column cycle of a pair is held in
// the low half of the beat register, and the odd-column cycle completes the high half and writes the
// beat. A pair whose odd half does not follow in the next cycle of the same line is dropped.
module pol_pack #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         in_valid,
    input  logic         in_first,
    input  logic         in_last,
    input  logic         in_emit,
    input  logic [15:0]  in_s0   [LANES],
    input  logic [11:0]  in_dolp [LANES],
    input  logic [11:0]  in_aop  [LANES],

    // FIFO word: {first, last, data}
    output logic         beat_write,
    output logic [161:0] beat_word
);

    localparam int HALF_BITS = 40 * LANES;

    // transport register
    logic                 transport_valid;
    logic                 transport_in_line;
    logic                 transport_odd;
    logic                 transport_first;
    logic                 transport_last;
    logic                 transport_emit;
    logic [HALF_BITS-1:0] transport_sites;

    always_ff @(posedge clk) begin
        if (rst) begin
            transport_valid   <= 1'b0;
            transport_in_line <= 1'b0;
            transport_odd     <= 1'b0;
        end else begin
            transport_valid   <= in_valid;
            transport_in_line <= in_valid & (in_first | (transport_valid & transport_in_line));
            transport_odd     <= in_valid & ~in_first & ~transport_odd;
        end
    end

    logic transport_clk;

    pol_clock_gate u_transport_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
        transport_first <= in_first;
        transport_last  <= in_last;
        transport_emit  <= in_emit;
        for (int lane = 0; lane < LANES; lane++) begin
            transport_sites[40*lane +: 40] <= {in_aop[lane], in_dolp[lane], in_s0[lane]};
        end
    end

    // pair selection
    logic pair_take;
    logic even_load;
    logic odd_load;
    logic even_held;

    assign pair_take = transport_valid & transport_in_line & transport_emit;
    assign even_load = pair_take & ~transport_odd;
    assign odd_load  = pair_take & transport_odd & even_held;

    always_ff @(posedge clk) begin
        if (rst) begin
            even_held  <= 1'b0;
            beat_write <= 1'b0;
        end else begin
            even_held  <= even_load;
            beat_write <= odd_load;
        end
    end

    // beat register, low half and first flag from the even cycle
    logic                 beat_first;
    logic                 beat_last;
    logic [HALF_BITS-1:0] beat_low;
    logic [HALF_BITS-1:0] beat_high;
    logic                 beat_low_clk;
    logic                 beat_high_clk;

    pol_clock_gate u_beat_low_gate (
        .clk         (clk),
        .enable      (even_load),
        .test_enable (scan_en),
        .gated_clk   (beat_low_clk)
    );

    pol_clock_gate u_beat_high_gate (
        .clk         (clk),
        .enable      (odd_load),
        .test_enable (scan_en),
        .gated_clk   (beat_high_clk)
    );

    always_ff @(posedge beat_low_clk) begin
        beat_first <= transport_first;
        beat_low   <= transport_sites;
    end

    always_ff @(posedge beat_high_clk) begin
        beat_last <= transport_last;
        beat_high <= transport_sites;
    end

    assign beat_word = {beat_first, beat_last, beat_high, beat_low};

endmodule
