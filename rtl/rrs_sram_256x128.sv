// ==========================================================================
// rrs_sram_256x128.sv -- bin count SRAM wrapper, 256 x 128
// ==========================================================================

module rrs_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Read data is valid in the cycle after a read (ce and not we) only
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
