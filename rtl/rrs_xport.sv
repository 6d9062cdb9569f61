// ==========================================================================
// rrs_xport.sv -- crossbar ports and estimate banks of a partition
// ==========================================================================

module rrs_xport (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   bank_clk,
  input  logic [2:0]   part_id,

  // Lookups from the reorder queue
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [5:0]   lkp_entry,
  input  logic [7:0]   lkp_sb,
  input  logic [3:0]   lkp_wlg,

  // Updates from the completion path
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [7:0]   upd_sb,
  input  logic [3:0]   upd_wlg,
  input  logic [2:0]   upd_level,
  input  logic [7:0]   upd_applied,
  input  logic [127:0] upd_bins,
  output logic         upd_busy,

  // Lookup responses to the reorder queue
  output logic         rsp_valid,
  output logic [5:0]   rsp_entry,
  output logic [63:0]  rsp_data,

  // Crossbar request network
  output logic         xreq_tx_valid,
  input  logic         xreq_tx_ready,
  output logic [63:0]  xreq_tx_data,
  output logic [33:0]  xreq_tx_side,
  input  logic         xreq_rx_valid,
  output logic         xreq_rx_ready,
  input  logic [63:0]  xreq_rx_data,
  input  logic [30:0]  xreq_rx_side,

  // Crossbar response network
  output logic         xrsp_tx_valid,
  input  logic         xrsp_tx_ready,
  output logic [63:0]  xrsp_tx_data,
  output logic [8:0]   xrsp_tx_side,
  input  logic         xrsp_rx_valid,
  output logic         xrsp_rx_ready,
  input  logic [63:0]  xrsp_rx_data,
  input  logic [5:0]   xrsp_rx_side,

  output logic         init_done,
  output logic [1:0]   bank_active
);

  // Response queue, head register included
  localparam int RESPONSE_SLOTS = 5;
  localparam int BUFFER_DEPTH   = RESPONSE_SLOTS - 1;

  // ------------------------------------------------------------------------
  // Request transmit
  // ------------------------------------------------------------------------

  logic        tx_advance;
  logic        tx_valid;
  logic [63:0] tx_data;
  logic [33:0] tx_side;
  logic        second_beat;
  logic        prefer_update;
  logic        take_update;
  logic        take_lookup;
  logic [33:0] lookup_side;
  logic [33:0] update_side;
  logic [7:0]  held_sb;
  logic [3:0]  held_wlg;
  logic [2:0]  held_level;
  logic [7:0]  held_applied;
  logic [7:0]  side_sb;
  logic [3:0]  side_wlg;
  logic [2:0]  side_level;
  logic [7:0]  side_applied;

  // Lookups and updates take turns
  assign take_update = !second_beat && upd_valid && (!lkp_valid || prefer_update);
  assign take_lookup = !second_beat && lkp_valid && !take_update;
  assign lkp_ready   = tx_advance && take_lookup;
  assign upd_ready   = tx_advance && second_beat;
  assign tx_valid    = second_beat || take_update || take_lookup;

  // The second beat takes the header copied at the first beat, because a
  // channel reset between the beats can flush the completion and reissue
  // its read, which reloads the retry state machine's fields.
  assign side_sb      = second_beat ? held_sb      : upd_sb;
  assign side_wlg     = second_beat ? held_wlg     : upd_wlg;
  assign side_level   = second_beat ? held_level   : upd_level;
  assign side_applied = second_beat ? held_applied : upd_applied;

  assign lookup_side = {lkp_entry, part_id, 8'd0, 3'd0, lkp_sb[7:4], lkp_wlg, lkp_sb[3], 1'b0, 1'b1, lkp_sb[2:0]};
  assign update_side = {6'd0, 3'd0, side_applied, side_level, side_sb[7:4], side_wlg, side_sb[3], 1'b1, second_beat, side_sb[2:0]};

  always_comb begin
    if (second_beat) begin
      tx_data = upd_bins[127:64];
      tx_side = update_side;
    end else if (take_update) begin
      tx_data = upd_bins[63:0];
      tx_side = update_side;
    end else begin
      tx_data = '0;
      tx_side = lookup_side;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat   <= 1'b0;
      prefer_update <= 1'b0;
    end else if (tx_advance) begin
      second_beat <= take_update;
      if (take_update || take_lookup) begin
        prefer_update <= take_lookup;
      end
    end
  end

  // Header of the update between its beats
  always_ff @(posedge clk) begin
    if (tx_advance && take_update) begin
      held_sb      <= upd_sb;
      held_wlg     <= upd_wlg;
      held_level   <= upd_level;
      held_applied <= upd_applied;
    end
  end

  // The completion path keeps the bins in place until the second beat
  // has left
  assign upd_busy = second_beat;

  // xreq_tx is the head of a two-entry buffer. Its ready is a flop, so the
  // port's xreq_tx_ready reaches no further than this buffer and never the
  // reorder queue. An empty buffer loads xreq_tx at the same edge.
  rrs_skid_buffer #(
    .WIDTH (98)
  ) u_transmit (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tx_valid),
    .in_ready  (tx_advance),
    .in_data   ({tx_side, tx_data}),
    .out_valid (xreq_tx_valid),
    .out_ready (xreq_tx_ready),
    .out_data  ({xreq_tx_side, xreq_tx_data})
  );

  // ------------------------------------------------------------------------
  // Request receive
  // ------------------------------------------------------------------------

  logic        head_valid;
  logic        head_pop;
  logic [94:0] head_word;
  logic [63:0] head_data;
  logic [30:0] head_side;
  logic [63:0] first_beat;
  logic [1:0]  grant;
  logic [1:0]  request;
  logic        head_last;
  logic        head_update;
  logic        head_bank;

  rrs_skid_buffer #(
    .WIDTH (95)
  ) u_receive (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (xreq_rx_valid),
    .in_ready  (xreq_rx_ready),
    .in_data   ({xreq_rx_side, xreq_rx_data}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head_word)
  );

  assign head_data   = head_word[63:0];
  assign head_side   = head_word[94:64];
  assign head_last   = head_side[0];
  assign head_update = head_side[1];
  assign head_bank   = head_side[2];

  // The first beat of an update waits here, which leaves the banks one
  // cycle for a write-back.
  always_ff @(posedge clk) begin
    if (head_valid && !head_last) begin
      first_beat <= head_data;
    end
  end

  assign request[0] = head_valid && head_last && !head_bank;
  assign request[1] = head_valid && head_last && head_bank;
  assign head_pop   = head_valid && (!head_last || (|grant));

  // ------------------------------------------------------------------------
  // Valley estimator
  // ------------------------------------------------------------------------

  // One estimator serves both banks, because the port delivers at most
  // one update every second cycle.
  logic              valley_start;
  logic [2:0]        valley_valid;
  logic [3:1]        valley_bank;
  logic [1:0][2:0]   valley_stage;
  logic [1:0][127:0] stored_counts;
  logic [1:0][63:0]  stored_estimate;
  logic [63:0]       valley_estimate;
  logic [127:0]      valley_counts;

  assign valley_start = (|grant) && head_update;

  // The bank travels with the pipeline's word and loads only with it
  always_ff @(posedge clk) begin
    if (valley_start) begin
      valley_bank[1] <= head_bank;
    end
    if (valley_valid[0]) begin
      valley_bank[2] <= valley_bank[1];
    end
    if (valley_valid[1]) begin
      valley_bank[3] <= valley_bank[2];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_stage
    assign valley_stage[b][0] = valley_valid[0] && (valley_bank[1] == 1'(b));
    assign valley_stage[b][1] = valley_valid[1] && (valley_bank[2] == 1'(b));
    assign valley_stage[b][2] = valley_valid[2] && (valley_bank[3] == 1'(b));
  end

  rrs_valley u_valley (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (valley_start),
    .level           (head_side[13:11]),
    .applied         (head_side[21:14]),
    .returned_counts ({head_data, first_beat}),
    .stored_counts   (stored_counts[valley_bank[1]]),
    .stored_estimate (stored_estimate[valley_bank[2]]),
    .new_estimate    (valley_estimate),
    .new_counts      (valley_counts),
    .stage_valid     (valley_valid)
  );

  // ------------------------------------------------------------------------
  // Estimate banks
  // ------------------------------------------------------------------------

  logic [2:0] outstanding;
  logic       lookup_credit;
  logic [1:0] late;
  logic [1:0] bank_rsp_valid;
  logic [1:0][8:0]  bank_rsp_tag;
  logic [1:0][63:0] bank_rsp_data;
  logic [1:0] bank_init_done;

  assign lookup_credit = outstanding < 3'(RESPONSE_SLOTS);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rrs_bank u_bank (
      .clk             (bank_clk[b]),
      .rst_n           (rst_n),
      .req_valid       (request[b]),
      .req_grant       (grant[b]),
      .req_update      (head_update),
      .req_row         (head_side[10:3]),
      .req_tag         (head_side[30:22]),
      .lookup_credit   (lookup_credit),
      .valley_stage    (valley_stage[b]),
      .stored_counts   (stored_counts[b]),
      .stored_estimate (stored_estimate[b]),
      .valley_estimate (valley_estimate),
      .valley_counts   (valley_counts),
      .other_late      (late[1-b]),
      .late            (late[b]),
      .rsp_valid       (bank_rsp_valid[b]),
      .rsp_tag         (bank_rsp_tag[b]),
      .rsp_data        (bank_rsp_data[b]),
      .init_done       (bank_init_done[b]),
      .active          (bank_active[b])
    );
  end

  assign init_done = &bank_init_done;

  // ------------------------------------------------------------------------
  // Response transmit
  // ------------------------------------------------------------------------

  // A lookup is granted only while the queue has a place for its answer,
  // so no answer is lost when xrsp_tx stalls.
  logic        answer_valid;
  logic [72:0] answer;
  logic        rsp_advance;
  logic        rsp_sent;
  logic        from_buffer;
  logic        push;

  logic [BUFFER_DEPTH-1:0][72:0] buffer;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] buffered;

  assign answer_valid = |bank_rsp_valid;
  assign answer       = bank_rsp_valid[1] ? {bank_rsp_tag[1], bank_rsp_data[1]} : {bank_rsp_tag[0], bank_rsp_data[0]};
  assign rsp_sent     = xrsp_tx_valid && xrsp_tx_ready;
  assign rsp_advance  = !xrsp_tx_valid || xrsp_tx_ready;
  assign from_buffer  = rsp_advance && (buffered != '0);
  assign push         = answer_valid && !(rsp_advance && (buffered == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xrsp_tx_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      buffered      <= '0;
      outstanding   <= '0;
    end else begin
      if (rsp_advance) begin
        xrsp_tx_valid <= from_buffer || answer_valid;
      end
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(from_buffer);
      buffered      <= buffered + 3'(push) - 3'(from_buffer);
      outstanding   <= outstanding + 3'((|grant) && !head_update) - 3'(rsp_sent);
    end
  end

  // The output word loads only with an answer, so that it stands still in
  // idle; its value is unread while xrsp_tx_valid is low.
  always_ff @(posedge clk) begin
    if (rsp_advance && (from_buffer || answer_valid)) begin
      if (from_buffer) begin
        {xrsp_tx_side, xrsp_tx_data} <= buffer[read_pointer];
      end else begin
        {xrsp_tx_side, xrsp_tx_data} <= answer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= answer;
    end
  end

  // ------------------------------------------------------------------------
  // Response receive
  // ------------------------------------------------------------------------

  // Always ready once out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xrsp_rx_ready <= 1'b0;
      rsp_valid     <= 1'b0;
    end else begin
      xrsp_rx_ready <= 1'b1;
      rsp_valid     <= xrsp_rx_valid && xrsp_rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (xrsp_rx_valid && xrsp_rx_ready) begin
      rsp_entry <= xrsp_rx_side;
      rsp_data  <= xrsp_rx_data;
    end
  end

  // ------------------------------------------------------------------------
  // Invariants
  // ------------------------------------------------------------------------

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
      assert (!(&bank_rsp_valid))
        else $error("both banks answered in one cycle");
      assert (!(push && (buffered == 3'(BUFFER_DEPTH)) && !from_buffer))
        else $error("response buffer overflow");
      assert (!(&grant))
        else $error("both banks granted one request");
      assert (!(valley_start && valley_valid[0]))
        else $error("updates granted in consecutive cycles");
    end
  end
`endif

endmodule
