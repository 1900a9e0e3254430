// Single-port 256x128 SRAM of the kit, word bits 126:0 on macro bits 127:1
module pol_sram_256x128 (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

  // The router finds no access point on rd_out[0] of a turned macro, because it sits at the
  // macro's corner. We leave macro bit 0 unused and shift the word up by one, so word bit 127 is
  // not stored and reads 0. No user needs more than 120 bits.
  logic [127:0] macro_read;

  fakeram_256x128 u_macro (
      .rd_out (macro_read),
      .addr_in(address),
      .we_in  (write),
      .wd_in  ({write_data[126:0], 1'b0}),
      .clk    (clk),
      .ce_in  (enable)
  );

  assign read_data = {1'b0, macro_read[127:1]};

endmodule
