// ==========================================================================
// fakeram_256x64.v -- four-state simulation model of the kit SRAM
// ==========================================================================

// Contents start unknown. A write replaces the row, and read data is held
// until the next read, so unknown data appears only where the design reads
// a row that it has not written.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];
  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && ((^addr_in) === 1'bx || we_in === 1'bx))) begin
      for (row = 0; row < 256; row = row + 1)
        memory[row] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
