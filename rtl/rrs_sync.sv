// ==========================================================================
// rrs_sync.sv -- two-stage synchronizer for level signals
// ==========================================================================

module rrs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // No reset, so that a reset never races the signal it carries
  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
