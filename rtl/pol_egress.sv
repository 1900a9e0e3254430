// Registered valid/ready output on clk_fab and the status flag synchronizers.
// The output register sends one beat a cycle while out_ready is high. A skid register takes the beat
// that the FIFO hands over in the cycle out_ready falls, so out_ready only reaches the clock gate
// enables and fifo_ready comes straight from a flop.
module pol_egress (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         fifo_valid,
    input  logic [161:0] fifo_word,
    output logic         fifo_ready,

    input  logic [2:0]   stat_flags,

    output logic         out_valid,
    output logic         out_first,
    output logic         out_last,
    output logic [159:0] out_data,
    input  logic         out_ready,
    output logic [2:0]   stat_err
);

    logic         skid_valid;
    logic [161:0] skid_word;
    logic         fifo_take;
    logic         output_free;
    logic         output_load;
    logic         skid_load;
    logic [161:0] next_word;

    assign fifo_ready  = ~skid_valid;
    assign fifo_take   = fifo_valid & ~skid_valid;
    assign output_free = ~out_valid | out_ready;
    assign output_load = output_free & (skid_valid | fifo_take);
    assign skid_load   = fifo_take & ~output_free;
    assign next_word   = skid_valid ? skid_word : fifo_word;

    // valid and framing flags
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid  <= 1'b0;
            out_first  <= 1'b0;
            out_last   <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (output_free) begin
                out_valid <= skid_valid | fifo_take;
            end
            if (output_load) begin
                out_first <= next_word[161];
                out_last  <= next_word[160];
            end
            if (output_free) begin
                skid_valid <= 1'b0;
            end else if (fifo_take) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // output and skid data
    logic output_clk;
    logic skid_clk;

    pol_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    pol_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge output_clk) begin
        out_data <= next_word[159:0];
    end

    always_ff @(posedge skid_clk) begin
        skid_word <= fifo_word;
    end

    // status flags
    for (genvar flag = 0; flag < 3; flag++) begin : g_status
        pol_sync #(
            .RESET_VALUE (0)
        ) u_sync (
            .clk (clk),
            .rst (rst),
            .in  (stat_flags[flag]),
            .out (stat_err[flag])
        );
    end

endmodule
