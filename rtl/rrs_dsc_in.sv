// ==========================================================================
// rrs_dsc_in.sv -- partition descriptor input register and skid
// ==========================================================================

module rrs_dsc_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  // Descriptor port
  input  logic        dsc_valid,
  output logic        dsc_ready,
  input  logic [63:0] dsc_data,

  // Read descriptor to the reorder queue
  output logic        read_valid,
  input  logic        read_ready,
  output logic [2:0]  read_die,
  output logic [7:0]  read_sb,
  output logic [7:0]  read_wl,
  output logic [2:0]  read_level,

  // Configuration write to the retry table
  output logic        cfg_valid,
  output logic [1:0]  cfg_op,
  output logic [3:0]  cfg_index,
  output logic [55:0] cfg_value,

  output logic        work
);

  localparam logic [1:0] KIND_READ   = 2'b00;
  localparam logic [1:0] KIND_CONFIG = 2'b01;

  logic        head_valid;
  logic [63:0] head;
  logic        skid_valid;
  logic [63:0] skid;
  logic        accept;
  logic        head_is_read;
  logic        head_config;
  logic        skid_is_read;
  logic        skid_config;
  logic        skid_keep;
  logic        pop;
  logic        head_free;
  logic        skid_full_next;
  logic        ready_next;

  // Head decode
  assign head_is_read = head[63:62] == KIND_READ;
  assign read_valid   = head_valid & head_is_read;
  assign read_die     = head[58:56];
  assign read_sb      = head[55:48];
  assign read_wl      = head[47:40];
  assign read_level   = head[39:37];

  // A configuration packet is written from whichever register took it, so
  // that it never waits behind a read that holds the head. Only one of the
  // two can hold one, because a packet enters the skid only behind a read.
  assign skid_is_read = skid[63:62] == KIND_READ;
  assign head_config  = head_valid & (head[63:62] == KIND_CONFIG);
  assign skid_config  = skid_valid & (skid[63:62] == KIND_CONFIG);

  assign cfg_valid = head_config | skid_config;
  assign cfg_op    = skid_config ? skid[61:60] : head[61:60];
  assign cfg_index = skid_config ? skid[59:56] : head[59:56];
  assign cfg_value = skid_config ? skid[55:0]  : head[55:0];

  // Configuration packets and malformed kinds leave either register at
  // once. Only a read in the skid moves on to the head.
  assign pop       = head_valid & (~head_is_read | read_ready);
  assign head_free = ~head_valid | pop;
  assign skid_keep = skid_valid & skid_is_read;
  assign accept    = dsc_valid & dsc_ready;

  assign skid_full_next = head_free ? (skid_keep & accept) : (skid_keep | accept);
  assign ready_next     = init_done & ~skid_full_next;

  // Head and skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      dsc_ready  <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_keep | accept;
      end
      skid_valid <= skid_full_next;
      dsc_ready  <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_keep) begin
        head <= skid;
      end else if (accept) begin
        head <= dsc_data;
      end
    end
    if (accept && !(head_free && !skid_keep)) begin
      skid <= dsc_data;
    end
  end

`ifndef SYNTHESIS
  // Checks start once the logic has been in reset. A reset view
  // comes up unknown for the first edges after power-up.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      one_table_write: assert (!(head_config && skid_config));
      skid_never_overflows: assert (!(accept && skid_keep && !head_free));
    end
  end
`endif

  // The queue's clock runs while a descriptor is held here. The port
  // itself is not in the term, because it arrives too late in the cycle for
  // a clock gate at the root, and this unit runs on the free clock.
  assign work = head_valid | skid_valid;

endmodule
