// ==========================================================================
// rrs_retry_fsm.sv -- per-die read tracking and retry stepping
// ==========================================================================

module rrs_retry_fsm (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       chan_rst_n,

  // Pick of a read for this die
  input  logic       take,
  input  logic [5:0] take_entry,

  // Command formatted for this die
  input  logic       load,
  input  logic [7:0] load_sb,
  input  logic [3:0] load_wlg,
  input  logic [2:0] load_level,
  input  logic [7:0] load_applied,

  // Command transferred at the port
  input  logic       send,
  input  logic       send_tag,

  // Completion for this die
  input  logic       cpl_select,
  input  logic       cpl_tag,
  input  logic       cpl_pass,
  input  logic [4:0] step_count,
  input  logic       upd_ready,

  output logic       outstanding,
  output logic       owned,
  output logic       tag,
  output logic [5:0] owner,
  output logic [4:0] step,
  output logic       cpl_accept,
  output logic       cpl_end,
  output logic       cpl_retire,
  output logic [7:0] sb,
  output logic [3:0] wlg,
  output logic [2:0] level,
  output logic [7:0] applied
);

  logic stale;
  logic stale_drop;
  logic accept_fire;

  // Completion decision
  assign cpl_accept  = cpl_select & outstanding & ~stale & (cpl_tag == tag);
  assign stale_drop  = cpl_select & outstanding & stale;
  assign cpl_end     = cpl_pass | (step >= step_count);
  assign cpl_retire  = cpl_select & (~cpl_accept | upd_ready);
  assign accept_fire = cpl_accept & upd_ready;

  // Outstanding, tag and stale bits follow the channel reset only. A core
  // reset marks every outstanding read stale, so that its completion is
  // dropped and still frees the die.
  always_ff @(posedge clk) begin
    if (!chan_rst_n) begin
      outstanding <= 1'b0;
      tag         <= 1'b0;
      stale       <= 1'b0;
    end else if (!rst_n) begin
      stale <= outstanding;
    end else begin
      if (send) begin
        outstanding <= 1'b1;
        tag         <= send_tag;
      end
      if (stale_drop) begin
        outstanding <= 1'b0;
        stale       <= 1'b0;
      end
      if (accept_fire) begin
        outstanding <= 1'b0;
      end
    end
  end

  // Ownership and retry step, kept through a channel reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= 1'b0;
      owner <= 6'd0;
      step  <= 5'd0;
    end else begin
      if (take) begin
        owned <= 1'b1;
        owner <= take_entry;
      end
      if (accept_fire) begin
        if (cpl_end) begin
          owned <= 1'b0;
          step  <= 5'd0;
        end else begin
          step <= step + 5'd1;
        end
      end
    end
  end

  // Fields of the command in flight, for its update
  always_ff @(posedge clk) begin
    if (load) begin
      sb      <= load_sb;
      wlg     <= load_wlg;
      level   <= load_level;
      applied <= load_applied;
    end
  end

  // Assertions
  always_ff @(posedge clk) begin
    if (rst_n && chan_rst_n) begin
      take_free_die: assert (!take || (!outstanding && (!owned || owner == take_entry)));
      send_owned_die: assert (!send || owned);
    end
  end

endmodule
