// ==========================================================================
// rrs_retry_table.sv -- retry offset steps and step count
// ==========================================================================

module rrs_retry_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [1:0]  write_op,
  input  logic [3:0]  write_index,
  input  logic [55:0] write_value,

  input  logic [3:0]  read_index,
  output logic [55:0] read_delta,
  output logic [4:0]  step_count
);

  localparam logic [1:0] OP_STEP  = 2'b00;
  localparam logic [1:0] OP_COUNT = 2'b01;

  logic [55:0] delta [16];

  // Table writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= 5'd0;
      for (int i = 0; i < 16; i++) begin
        delta[i] <= 56'd0;
      end
    end else if (write_valid) begin
      if (write_op == OP_COUNT) begin
        step_count <= write_value[4:0];
      end
      for (int i = 0; i < 16; i++) begin
        if (write_op == OP_STEP && write_index == 4'(i)) begin
          delta[i] <= write_value;
        end
      end
    end
  end

  assign read_delta = delta[read_index];

endmodule
