// Packs the two lane results of two consecutive cycles into one 160-bit FIFO beat.
// A transport register takes the lanes near the FIFO. The even-column cycle of a pair is held in
// the low half of the beat register, and the odd-column cycle completes the high half and writes the
// beat. A pair whose odd half does not follow in the next cycle of the same line is dropped.
module pol_pack #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst,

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

    // This unit has no scan_en, so its data registers use load enables instead of clock gates.
    always_ff @(posedge clk) begin
        if (in_valid) begin
            transport_first <= in_first;
            transport_last  <= in_last;
            transport_emit  <= in_emit;
            for (int lane = 0; lane < LANES; lane++) begin
                transport_sites[40*lane +: 40] <= {in_aop[lane], in_dolp[lane], in_s0[lane]};
            end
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
    always_ff @(posedge clk) begin
        if (even_load) begin
            beat_word[161]           <= transport_first;
            beat_word[HALF_BITS-1:0] <= transport_sites;
        end
    end

    always_ff @(posedge clk) begin
        if (odd_load) begin
            beat_word[160]                     <= transport_last;
            beat_word[2*HALF_BITS-1:HALF_BITS] <= transport_sites;
        end
    end

endmodule
