// Per-lane calibration. The column's coefficient word is fetched from one of four banks four
// cycles ahead of its site, checked for parity and applied as a 3x4 matrix to the four
// intensities. After the site's transport register, the products, the partial sums, the final
// sum and the rounding with clamps take one cycle each.
module pol_calib (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // coefficient fetch and load, edge 1
    input  logic         fetch_valid,
    input  logic [9:0]   fetch_column,
    input  logic         write_valid,
    input  logic [9:0]   write_column,
    input  logic [116:0] write_word,

    // sites, edge 5
    input  logic         in_valid,
    input  logic         in_first,
    input  logic         in_last,
    input  logic         in_emit,
    input  logic [9:0]   in_column,
    input  logic [11:0]  in_i0,
    input  logic [11:0]  in_i45,
    input  logic [11:0]  in_i90,
    input  logic [11:0]  in_i135,

    // calibrated sites, edge 10
    output logic         out_valid,
    output logic         out_first,
    output logic         out_last,
    output logic         out_emit,
    output logic [15:0]  out_s0,
    output logic signed [15:0] out_s1,
    output logic signed [15:0] out_s2,

    output logic         parity_error
);

    localparam int BANKS = 4;
    localparam int WORD = 117;

    // clock gates
    logic memory_active;
    logic site_active;
    logic write_clk;
    logic memory_clk;
    logic site_clk;

    pol_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    pol_clock_gate u_memory_gate (
        .clk         (clk),
        .enable      (memory_active),
        .test_enable (scan_en),
        .gated_clk   (memory_clk)
    );

    pol_clock_gate u_site_gate (
        .clk         (clk),
        .enable      (site_active),
        .test_enable (scan_en),
        .gated_clk   (site_clk)
    );

    // memory request, edge 2
    logic [9:0]       request_column;
    logic [BANKS-1:0] request_enable;
    logic             request_write;
    logic [7:0]       request_address;
    logic [WORD-1:0]  request_data;

    // a load and a fetch come from different input words, so they never meet here
    assign request_column = write_valid ? write_column : fetch_column;

    always_ff @(posedge memory_clk) begin
        if (rst) begin
            request_enable <= '0;
            request_write <= 1'b0;
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                request_enable[b] <= (fetch_valid | write_valid) & (request_column[9:8] == 2'(b));
            end
            request_write <= write_valid;
        end
    end

    always_ff @(posedge memory_clk) begin
        request_address <= request_column[7:0];
    end

    always_ff @(posedge write_clk) begin
        request_data <= write_word;
    end

    // banks, read at edge 3
    logic [127:0]     read_data [BANKS];
    logic [BANKS-1:0] read_bank;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        pol_sram_256x128 u_sram (
            .clk        (clk),
            .enable     (request_enable[b]),
            .write      (request_write),
            .address    (request_address),
            .write_data ({{(128 - WORD){1'b0}}, request_data}),
            .read_data  (read_data[b])
        );
    end

    always_ff @(posedge memory_clk) begin
        if (rst) begin
            read_bank <= '0;
        end else begin
            read_bank <= request_enable & {BANKS{~request_write}};
        end
    end

    // capture at the macro pins, edge 4
    // Read data is X in every cycle without a read, so each bank is masked by its own
    // registered read flag before the select.
    logic [WORD-1:0] selected_word;
    logic            capture_valid;
    logic [WORD-1:0] capture_word;

    always_comb begin
        selected_word = '0;
        for (int b = 0; b < BANKS; b++) begin
            selected_word = selected_word | (read_data[b][WORD-1:0] & {WORD{read_bank[b]}});
        end
    end

    always_ff @(posedge memory_clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= |read_bank;
        end
    end

    always_ff @(posedge memory_clk) begin
        capture_word <= selected_word;
    end

    // transport to the multipliers, edge 5
    logic            transport_valid;
    logic [WORD-1:0] transport_word;

    always_ff @(posedge memory_clk) begin
        if (rst) begin
            transport_valid <= 1'b0;
        end else begin
            transport_valid <= capture_valid;
        end
    end

    always_ff @(posedge memory_clk) begin
        transport_word <= capture_word;
    end

    // parity, edge 6
    logic parity_fail;

    always_comb begin
        parity_fail = 1'b0;
        for (int g = 0; g < 9; g++) begin
            parity_fail = parity_fail | (^{transport_word[108 + g], transport_word[12 * g +: 12]});
        end
    end

    always_ff @(posedge memory_clk) begin
        if (rst) begin
            parity_error <= 1'b0;
        end else begin
            parity_error <= transport_valid & parity_fail;
        end
    end

    assign memory_active = rst | fetch_valid | write_valid | (|request_enable) | (|read_bank) |
                           capture_valid | transport_valid | parity_error;

    // site pipeline control, edges 6 to 10
    localparam int STAGES = 5;

    logic valid [STAGES];
    logic first [STAGES];
    logic last  [STAGES];
    logic emit  [STAGES];

    always_ff @(posedge site_clk) begin
        if (rst) begin
            for (int s = 0; s < STAGES; s++) begin
                valid[s] <= 1'b0;
                first[s] <= 1'b0;
                last[s] <= 1'b0;
                emit[s] <= 1'b0;
            end
        end else begin
            valid[0] <= in_valid;
            first[0] <= in_first;
            last[0] <= in_last;
            emit[0] <= in_emit;
            for (int s = 1; s < STAGES; s++) begin
                valid[s] <= valid[s - 1];
                first[s] <= first[s - 1];
                last[s] <= last[s - 1];
                emit[s] <= emit[s - 1];
            end
        end
    end

    always_comb begin
        site_active = rst | in_valid;
        for (int s = 0; s < STAGES; s++) begin
            site_active = site_active | valid[s];
        end
    end

    // site transport and coefficients, edge 6
    // The coefficient word of a site left the transport register in the cycle its site
    // arrived, so both are registered together here.
    logic [11:0]       intensity   [4];
    logic signed [8:0] coefficient [12];

    always_ff @(posedge site_clk) begin
        intensity[0] <= in_i0;
        intensity[1] <= in_i45;
        intensity[2] <= in_i90;
        intensity[3] <= in_i135;
        for (int j = 0; j < 12; j++) begin
            coefficient[j] <= transport_word[9 * j +: 9];
        end
    end

    // products, edge 7
    logic signed [20:0] product [12];

    always_ff @(posedge site_clk) begin
        for (int j = 0; j < 12; j++) begin
            product[j] <= 21'(coefficient[j]) * 21'($signed({1'b0, intensity[j % 4]}));
        end
    end

    // partial sums, edge 8
    logic signed [21:0] partial [6];

    always_ff @(posedge site_clk) begin
        for (int k = 0; k < 6; k++) begin
            partial[k] <= 22'(product[2 * k]) + 22'(product[2 * k + 1]);
        end
    end

    // row sums, edge 9
    logic signed [22:0] total [3];

    always_ff @(posedge site_clk) begin
        for (int r = 0; r < 3; r++) begin
            total[r] <= 23'(partial[2 * r]) + 23'(partial[2 * r + 1]);
        end
    end

    // rounding and clamps, edge 10
    // The S0 row reaches at most 65,264, so only its lower clamp is built.
    logic signed [16:0] rounded [3];

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            rounded[r] = total[r][22:6] + 17'(total[r][5]);
        end
    end

    always_ff @(posedge site_clk) begin
        out_s0 <= rounded[0][16] ? 16'd0 : rounded[0][15:0];
        out_s1 <= (rounded[1][16] != rounded[1][15]) ? {rounded[1][16], {15{~rounded[1][16]}}} : rounded[1][15:0];
        out_s2 <= (rounded[2][16] != rounded[2][15]) ? {rounded[2][16], {15{~rounded[2][16]}}} : rounded[2][15:0];
    end

    assign out_valid = valid[STAGES - 1];
    assign out_first = first[STAGES - 1];
    assign out_last = last[STAGES - 1];
    assign out_emit = emit[STAGES - 1];

endmodule
