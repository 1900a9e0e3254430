// Simulation model of the kit's fakeram_256x128 that writes the word as given
module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

  logic [127:0] mem [256];

  // Read data is defined only in the cycle after a read, as on the macro, so that a use of it in any
  // other cycle shows up as X.
  always_ff @(posedge clk) begin
    if (ce_in & we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
