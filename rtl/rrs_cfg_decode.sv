// ==========================================================================
// rrs_cfg_decode.sv -- configuration packet check
// ==========================================================================

module rrs_cfg_decode (
  input  logic [63:0] word,
  output logic        config_valid
);

  logic [1:0]  kind;
  logic [1:0]  op;
  logic [3:0]  index;
  logic [55:0] value;
  logic        write_step;
  logic        set_count;
  logic        count_legal;

  assign kind  = word[63:62];
  assign op    = word[61:60];
  assign index = word[59:56];
  assign value = word[55:0];

  // Any index and delta is a legal step write
  assign write_step = (op == 2'b00);

  // Step count 0 to 16 in bits 4:0, every other bit 0
  assign count_legal = (value[4:0] <= 5'd16) && (value[55:5] == '0);
  assign set_count   = (op == 2'b01) && (index == 4'd0) && count_legal;

  assign config_valid = (kind == 2'b01) && (write_step || set_count);

endmodule
