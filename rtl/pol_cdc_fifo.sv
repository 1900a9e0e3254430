// Asynchronous FIFO from clk_pix to clk_fab with Gray pointers and a clear handshake.
// The pointers and their synchronizers have no reset. For a clear, each side steps a Gray-coded
// phase (run, stop, zero, done) and moves on only when the other side's phase, seen through a
// synchronizer, equals its own or is one ahead, so the two sides walk through a clear in lock-step.
// A side zeroes its pointer only once the other side has stopped, and it leaves the zero phase only
// once it reads the other pointer at zero, so no side ever uses a pointer that jumps.
module pol_cdc_fifo #(
    parameter int WIDTH = 162,
    parameter int DEPTH = 16
) (
    // write side, clk_pix
    input  logic             write_clk,
    input  logic             write_rst,
    input  logic             scan_en,
    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_word,
    input  logic             write_first,
    output logic             write_overflow,

    // read side, clk_fab
    input  logic             read_clk,
    input  logic             read_rst,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_word,
    input  logic             read_ready
);

    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int POINTER_BITS = ADDRESS_BITS + 1;

    // Bit 1 of a phase is set while the pointer is held at zero.
    localparam logic [1:0] PHASE_RUN  = 2'b00;
    localparam logic [1:0] PHASE_STOP = 2'b01;
    localparam logic [1:0] PHASE_ZERO = 2'b11;
    localparam logic [1:0] PHASE_DONE = 2'b10;

    function automatic logic [1:0] phase_after(input logic [1:0] phase);
        case (phase)
            PHASE_RUN:  phase_after = PHASE_STOP;
            PHASE_STOP: phase_after = PHASE_ZERO;
            PHASE_ZERO: phase_after = PHASE_DONE;
            default:    phase_after = PHASE_RUN;
        endcase
    endfunction

    function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
        to_gray = binary ^ (binary >> 1);
    endfunction

    // Next phase and pending flag of one side. A side in run that must clear but finds the other
    // side one phase behind keeps the request pending. With both resets seen, a side jumps to the
    // zero phase, which gives a known start from any power-up state. Only the write side may jump
    // to the other phase when it is two apart, which never happens after that start.
    function automatic logic [2:0] step(
        input logic [1:0] phase,
        input logic       pending,
        input logic [1:0] other_phase,
        input logic       request,
        input logic       own_rst,
        input logic       both_rst,
        input logic       other_zero,
        input logic       leader
    );
        logic       in_step;
        logic [1:0] next_phase;
        logic       next_pending;

        in_step      = (other_phase == phase) | (other_phase == phase_after(phase));
        next_phase   = phase;
        next_pending = pending;

        if (both_rst) begin
            next_phase   = PHASE_ZERO;
            next_pending = 1'b0;
        end else if (leader && other_phase == phase_after(phase_after(phase))) begin
            next_phase   = other_phase;
            next_pending = other_phase == PHASE_RUN;
        end else begin
            case (phase)
                PHASE_RUN: begin
                    if (in_step && (request || pending || other_phase == PHASE_STOP)) begin
                        next_phase   = PHASE_STOP;
                        next_pending = 1'b0;
                    end else if (request) begin
                        next_pending = 1'b1;
                    end
                end
                PHASE_STOP: begin
                    if (in_step) begin
                        next_phase = PHASE_ZERO;
                    end
                end
                PHASE_ZERO: begin
                    if (in_step && other_zero) begin
                        next_phase = PHASE_DONE;
                    end
                end
                default: begin
                    // A side still in its own reset follows the other side back to run, and so
                    // starts a new clear, because the other side may have written since this one.
                    if (in_step && (!request || pending || (own_rst && other_phase == PHASE_RUN))) begin
                        next_phase = PHASE_RUN;
                    end
                end
            endcase
        end

        step = {next_phase, next_pending};
    endfunction

    // crossings into the write side
    logic                    read_rst_seen;
    logic [1:0]              read_phase_seen;
    logic [POINTER_BITS-1:0] read_gray_seen;

    // crossings into the read side
    logic                    write_rst_seen;
    logic [1:0]              write_phase_seen;
    logic [POINTER_BITS-1:0] write_gray_seen;

    // write side state
    logic [1:0]              write_phase;
    logic                    write_pending;
    logic [1:0]              write_phase_next;
    logic                    write_pending_next;
    logic [POINTER_BITS-1:0] write_binary;
    logic [POINTER_BITS-1:0] write_gray;
    logic                    write_request;
    logic                    write_running;
    logic                    write_dropping;
    logic                    write_full;
    logic                    write_accept;
    logic                    write_enable;

    // read side state
    logic [1:0]              read_phase;
    logic                    read_pending;
    logic [1:0]              read_phase_next;
    logic                    read_pending_next;
    logic [POINTER_BITS-1:0] read_binary;
    logic [POINTER_BITS-1:0] read_gray;
    logic                    read_request;
    logic                    read_running;
    logic                    read_enable;

    // write side handshake
    assign write_request = write_rst | read_rst_seen;
    assign write_running = (write_phase == PHASE_RUN) & ~write_request & ~write_pending;

    assign {write_phase_next, write_pending_next} = step(
        write_phase,
        write_pending,
        read_phase_seen,
        write_request,
        write_rst,
        write_rst & read_rst_seen,
        read_gray_seen == '0,
        1'b1
    );

    always_ff @(posedge write_clk) begin
        write_phase   <= write_phase_next;
        write_pending <= write_pending_next;
    end

    // write pointer
    assign write_full   = write_gray == {~read_gray_seen[POINTER_BITS-1:POINTER_BITS-2],
                                         read_gray_seen[POINTER_BITS-3:0]};
    assign write_accept = write_valid & write_running & (~write_dropping | write_first);
    assign write_enable = write_accept & ~write_full;

    always_ff @(posedge write_clk) begin
        if (write_phase_next[1]) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_enable) begin
            write_binary <= write_binary + 1'b1;
            write_gray   <= to_gray(write_binary + 1'b1);
        end
    end

    // drop until first beat after a clear or an overflow
    always_ff @(posedge write_clk) begin
        if (!write_running) begin
            write_dropping <= 1'b1;
        end else if (write_accept) begin
            write_dropping <= write_full;
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_rst) begin
            write_overflow <= 1'b0;
        end else begin
            write_overflow <= write_accept & write_full;
        end
    end

    // entries, each behind its own clock gate
    logic [WIDTH-1:0] entry_word [DEPTH];

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] word;

        pol_clock_gate u_gate (
            .clk         (write_clk),
            .enable      (write_enable && write_binary[ADDRESS_BITS-1:0] == index),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= write_word;
        end

        always_comb begin
            entry_word[index] = word;
        end
    end

    // read side handshake
    assign read_request = read_rst | write_rst_seen;
    assign read_running = (read_phase == PHASE_RUN) & ~read_request & ~read_pending;

    assign {read_phase_next, read_pending_next} = step(
        read_phase,
        read_pending,
        write_phase_seen,
        read_request,
        read_rst,
        read_rst & write_rst_seen,
        write_gray_seen == '0,
        1'b0
    );

    always_ff @(posedge read_clk) begin
        read_phase   <= read_phase_next;
        read_pending <= read_pending_next;
    end

    // read pointer
    assign read_valid  = read_running & (read_gray != write_gray_seen);
    assign read_enable = read_valid & read_ready;
    assign read_word   = entry_word[read_binary[ADDRESS_BITS-1:0]];

    always_ff @(posedge read_clk) begin
        if (read_phase_next[1]) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read_enable) begin
            read_binary <= read_binary + 1'b1;
            read_gray   <= to_gray(read_binary + 1'b1);
        end
    end

    // synchronizers, not reset so that each side always sees the other
    pol_sync u_read_rst_sync (
        .clk (write_clk),
        .rst (1'b0),
        .in  (read_rst),
        .out (read_rst_seen)
    );

    pol_sync u_write_rst_sync (
        .clk (read_clk),
        .rst (1'b0),
        .in  (write_rst),
        .out (write_rst_seen)
    );

    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_phase_sync
        pol_sync u_to_write (
            .clk (write_clk),
            .rst (1'b0),
            .in  (read_phase[bit_index]),
            .out (read_phase_seen[bit_index])
        );

        pol_sync u_to_read (
            .clk (read_clk),
            .rst (1'b0),
            .in  (write_phase[bit_index]),
            .out (write_phase_seen[bit_index])
        );
    end

    for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
        pol_sync u_to_write (
            .clk (write_clk),
            .rst (1'b0),
            .in  (read_gray[bit_index]),
            .out (read_gray_seen[bit_index])
        );

        pol_sync u_to_read (
            .clk (read_clk),
            .rst (1'b0),
            .in  (write_gray[bit_index]),
            .out (write_gray_seen[bit_index])
        );
    end

endmodule
