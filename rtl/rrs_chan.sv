// ==========================================================================
// rrs_chan.sv -- channel partition
// ==========================================================================

module rrs_chan #(
  parameter int ROQ_DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        chan_clk,
  input  logic        chan_rst_n,
  input  logic [2:0]  part_id,

  // Descriptors
  input  logic        dsc_valid,
  output logic        dsc_ready,
  input  logic [63:0] dsc_data,

  // Read commands
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [79:0] cmd_data,

  // Completions, on chan_clk
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [63:0] cpl_data,

  // Crossbar
  output logic        xreq_tx_valid,
  input  logic        xreq_tx_ready,
  output logic [63:0] xreq_tx_data,
  output logic [33:0] xreq_tx_side,
  input  logic        xreq_rx_valid,
  output logic        xreq_rx_ready,
  input  logic [63:0] xreq_rx_data,
  input  logic [30:0] xreq_rx_side,
  output logic        xrsp_tx_valid,
  input  logic        xrsp_tx_ready,
  output logic [63:0] xrsp_tx_data,
  output logic [8:0]  xrsp_tx_side,
  input  logic        xrsp_rx_valid,
  output logic        xrsp_rx_ready,
  input  logic [63:0] xrsp_rx_data,
  input  logic [5:0]  xrsp_rx_side,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_free_clk;
  logic chan_free_clk;
  logic core_rst_sync_n;
  logic core_rst_late_n;
  logic chan_rst_sync_n;
  logic chan_rst_late_n;
  logic chan_rst_core_n;

  rrs_reset_sync u_core_reset (
    .clk       (core_free_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  rrs_reset_sync u_chan_reset (
    .clk       (chan_free_clk),
    .rst_n_in  (chan_rst_n),
    .test_mode (test_mode),
    .rst_n_out (chan_rst_sync_n)
  );

  // State that a reset keeps (FIFO pointers, outstanding, stale and tag
  // bits) takes its reset from these registered copies, two edges after
  // the ports in front of it have closed.
  rrs_sync u_core_reset_late (
    .clk (core_free_clk),
    .d   (core_rst_sync_n),
    .q   (core_rst_late_n)
  );

  rrs_sync u_chan_reset_late (
    .clk (chan_free_clk),
    .d   (chan_rst_sync_n),
    .q   (chan_rst_late_n)
  );

  // The core domain sees the channel reset as a level, synchronized on
  // both edges, because it gates registers that the core reset does not
  // clear. It also closes cmd_valid, so that the port and the issue logic
  // resolve the channel reset at the same edge.
  rrs_sync u_chan_reset_to_core (
    .clk (core_free_clk),
    .d   (chan_rst_n),
    .q   (chan_rst_core_n)
  );

  // ------------------------------------------------------------------------
  // Coarse clock gates
  // ------------------------------------------------------------------------

  logic test_en;
  logic free_enable;
  logic queue_clk;
  logic queue_work;
  logic table_clk;
  logic table_work;
  logic receive_clk;
  logic receive_work;
  logic chan_gclk;
  logic chan_work;
  logic [1:0] bank_clk;
  logic [1:0] bank_active;

  assign test_en = scan_en | test_mode;

  // Units without a coarse gate take their clock through a gate that is
  // always open. Every branch of each tree then starts at a gate beside the
  // clock pin, so that the tree reaches the coarse gates through its root
  // buffer alone and balances them against the free units. The enable is
  // test_mode | ~scan_en: high in function, capture and shift modes, where
  // the timer then passes the clock through the gate, yet not a constant,
  // which the flow's timer would stop at the gate.
  assign free_enable = test_mode | ~scan_en;

  rrs_clock_gate u_core_free_gate (
    .clk_in  (core_clk),
    .enable  (free_enable),
    .test_en (test_en),
    .clk_out (core_free_clk)
  );

  rrs_clock_gate u_chan_free_gate (
    .clk_in  (chan_clk),
    .enable  (free_enable),
    .test_en (test_en),
    .clk_out (chan_free_clk)
  );

  rrs_clock_gate u_queue_gate (
    .clk_in  (core_clk),
    .enable  (queue_work),
    .test_en (test_en),
    .clk_out (queue_clk)
  );

  rrs_clock_gate u_table_gate (
    .clk_in  (core_clk),
    .enable  (table_work),
    .test_en (test_en),
    .clk_out (table_clk)
  );

  rrs_clock_gate u_receive_gate (
    .clk_in  (core_clk),
    .enable  (receive_work),
    .test_en (test_en),
    .clk_out (receive_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank_gate
    rrs_clock_gate u_bank_gate (
      .clk_in  (core_clk),
      .enable  (bank_active[b] | ~core_rst_sync_n),
      .test_en (test_en),
      .clk_out (bank_clk[b])
    );
  end

  rrs_clock_gate u_chan_gate (
    .clk_in  (chan_clk),
    .enable  (chan_work),
    .test_en (test_en),
    .clk_out (chan_gclk)
  );

  // ------------------------------------------------------------------------
  // Descriptor input
  // ------------------------------------------------------------------------

  logic        init_done;
  logic        dsc_ready_reg;
  logic        dsc_work;
  logic        read_valid;
  logic        read_ready;
  logic [2:0]  read_die;
  logic [7:0]  read_sb;
  logic [7:0]  read_wl;
  logic [2:0]  read_level;
  logic        cfg_valid;
  logic [1:0]  cfg_op;
  logic [3:0]  cfg_index;
  logic [55:0] cfg_value;

  rrs_dsc_in u_dsc_in (
    .clk        (core_free_clk),
    .rst_n      (core_rst_sync_n),
    .init_done  (init_done),
    .dsc_valid  (dsc_valid),
    .dsc_ready  (dsc_ready_reg),
    .dsc_data   (dsc_data),
    .read_valid (read_valid),
    .read_ready (read_ready),
    .read_die   (read_die),
    .read_sb    (read_sb),
    .read_wl    (read_wl),
    .read_level (read_level),
    .cfg_valid  (cfg_valid),
    .cfg_op     (cfg_op),
    .cfg_index  (cfg_index),
    .cfg_value  (cfg_value),
    .work       (dsc_work)
  );

  // ------------------------------------------------------------------------
  // Reorder queue
  // ------------------------------------------------------------------------

  logic        lkp_valid;
  logic        lkp_ready;
  logic [5:0]  lkp_entry;
  logic [7:0]  lkp_sb;
  logic [3:0]  lkp_wlg;
  logic        rsp_valid;
  logic [5:0]  rsp_entry;
  logic [63:0] rsp_data;
  logic [7:0]  die_outstanding;
  logic [7:0]  die_owned;
  logic [39:0] die_step_bus;
  logic [4:0]  pick_step;
  logic        take_valid;
  logic [2:0]  take_die;
  logic [5:0]  take_entry;
  logic        pick_valid;
  logic        pick_ready;
  logic [2:0]  pick_die;
  logic [7:0]  pick_sb;
  logic [7:0]  pick_wl;
  logic [2:0]  pick_level;
  logic [55:0] pick_offsets;
  logic        done_fire;
  logic [5:0]  done_entry;
  logic [2:0]  done_die;
  logic        done_end;
  logic        roq_busy;

  rrs_roq #(.DEPTH(ROQ_DEPTH)) u_roq (
    .clk             (queue_clk),
    .rst_n           (core_rst_sync_n),
    .chan_rst_n      (chan_rst_core_n),
    .alloc_valid     (read_valid),
    .alloc_ready     (read_ready),
    .alloc_die       (read_die),
    .alloc_sb        (read_sb),
    .alloc_wl        (read_wl),
    .alloc_level     (read_level),
    .lkp_valid       (lkp_valid),
    .lkp_ready       (lkp_ready),
    .lkp_entry       (lkp_entry),
    .lkp_sb          (lkp_sb),
    .lkp_wlg         (lkp_wlg),
    .rsp_valid       (rsp_valid),
    .rsp_entry       (rsp_entry),
    .rsp_offsets     (rsp_data[55:0]),
    .die_outstanding (die_outstanding),
    .die_owned       (die_owned),
    .die_step        (die_step_bus),
    .take_valid      (take_valid),
    .take_die        (take_die),
    .take_entry      (take_entry),
    .pick_valid      (pick_valid),
    .pick_ready      (pick_ready),
    .pick_die        (pick_die),
    .pick_step       (pick_step),
    .pick_sb         (pick_sb),
    .pick_wl         (pick_wl),
    .pick_level      (pick_level),
    .pick_offsets    (pick_offsets),
    .done_valid      (done_fire),
    .done_entry      (done_entry),
    .done_die        (done_die),
    .done_end        (done_end),
    .busy            (roq_busy)
  );

  // ------------------------------------------------------------------------
  // Retry table
  // ------------------------------------------------------------------------

  logic [3:0]  delta_index;
  logic [55:0] pick_delta;
  logic [4:0]  step_count;

  assign delta_index = 4'(pick_step - 5'd1);

  rrs_retry_table u_retry_table (
    .clk         (table_clk),
    .rst_n       (core_rst_sync_n),
    .write_valid (cfg_valid),
    .write_op    (cfg_op),
    .write_index (cfg_index),
    .write_value (cfg_value),
    .read_index  (delta_index),
    .read_delta  (pick_delta),
    .step_count  (step_count)
  );

  assign table_work = cfg_valid | ~core_rst_sync_n;

  // ------------------------------------------------------------------------
  // Command output
  // ------------------------------------------------------------------------

  logic        pick_last_tag;
  logic [7:0]  pick_applied;
  logic        cmd_valid_reg;
  logic        send;
  logic [2:0]  send_die;
  logic        send_tag;
  logic        cmd_busy;

  rrs_cmd_out u_cmd_out (
    .clk         (queue_clk),
    .rst_n       (core_rst_sync_n),
    .chan_rst_n  (chan_rst_core_n),
    .in_valid    (pick_valid),
    .in_ready    (pick_ready),
    .in_die      (pick_die),
    .in_sb       (pick_sb),
    .in_wl       (pick_wl),
    .in_level    (pick_level),
    .in_estimate (pick_offsets),
    .in_delta    (pick_delta),
    .in_step     (pick_step),
    .in_last_tag (pick_last_tag),
    .applied     (pick_applied),
    .cmd_valid   (cmd_valid_reg),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .send        (send),
    .send_die    (send_die),
    .send_tag    (send_tag),
    .busy        (cmd_busy)
  );

  // ------------------------------------------------------------------------
  // Completion receive
  // ------------------------------------------------------------------------

  logic         cpl_ready_reg;
  logic         done_valid;
  logic         done_retire;
  logic         upd_busy;
  logic         done_tag;
  logic         done_pass;
  logic [127:0] done_bins;
  logic         free_valid;
  logic [2:0]   free_die;

  rrs_cpl_cdc u_cpl_cdc (
    .chan_clk        (chan_free_clk),
    .chan_gclk       (chan_gclk),
    .chan_rst_n      (chan_rst_sync_n),
    .chan_rst_late_n (chan_rst_late_n),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready_reg),
    .cpl_data        (cpl_data),
    .chan_work       (chan_work),
    .core_clk        (core_free_clk),
    .core_gclk       (receive_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_rst_late_n (core_rst_late_n),
    .chan_rst_core_n (chan_rst_core_n),
    .done_valid      (done_valid),
    .done_retire     (done_retire),
    .done_bins_held  (upd_busy),
    .done_die        (done_die),
    .done_tag        (done_tag),
    .done_pass       (done_pass),
    .done_bins       (done_bins),
    .free_valid      (free_valid),
    .free_die        (free_die),
    .core_work       (receive_work)
  );

  // ------------------------------------------------------------------------
  // Retry state machines, one per die
  // ------------------------------------------------------------------------

  logic       upd_valid;
  logic       upd_ready;
  logic [7:0] die_tag;
  logic [5:0] die_owner   [8];
  logic [4:0] die_step    [8];
  logic [7:0] die_sb      [8];
  logic [3:0] die_wlg     [8];
  logic [2:0] die_level   [8];
  logic [7:0] die_applied [8];
  logic [7:0] die_accept;
  logic [7:0] die_end;
  logic [7:0] die_retire;

  for (genvar d = 0; d < 8; d++) begin : g_die
    rrs_retry_fsm u_retry_fsm (
      .clk          (queue_clk),
      .rst_n        (core_rst_sync_n),
      .rst_late_n   (core_rst_late_n),
      .chan_rst_n   (chan_rst_core_n),
      .take         (take_valid && take_die == 3'(d)),
      .take_entry   (take_entry),
      .load         (pick_valid && pick_ready && pick_die == 3'(d)),
      .load_sb      (pick_sb),
      .load_wlg     (pick_wl[7:4]),
      .load_level   (pick_level),
      .load_applied (pick_applied),
      .send         (send && send_die == 3'(d)),
      .send_tag     (send_tag),
      .cpl_select   (done_valid && done_die == 3'(d)),
      .cpl_tag      (done_tag),
      .cpl_pass     (done_pass),
      .step_count   (step_count),
      .upd_ready    (upd_ready),
      .free_select  (free_valid && free_die == 3'(d)),
      .outstanding  (die_outstanding[d]),
      .owned        (die_owned[d]),
      .tag          (die_tag[d]),
      .owner        (die_owner[d]),
      .step         (die_step[d]),
      .cpl_accept   (die_accept[d]),
      .cpl_end      (die_end[d]),
      .cpl_retire   (die_retire[d]),
      .sb           (die_sb[d]),
      .wlg          (die_wlg[d]),
      .level        (die_level[d]),
      .applied      (die_applied[d])
    );
  end

  for (genvar d = 0; d < 8; d++) begin : g_step_bus
    assign die_step_bus[5*d +: 5] = die_step[d];
  end

  assign pick_last_tag = die_tag[pick_die];

  // Completion outcome of the selected die
  assign upd_valid   = |die_accept;
  assign done_fire   = upd_valid & upd_ready;
  assign done_entry  = die_owner[done_die];
  assign done_end    = die_end[done_die];
  assign done_retire = |die_retire;

  // ------------------------------------------------------------------------
  // Estimate transport and banks
  // ------------------------------------------------------------------------

  logic       xreq_tx_valid_reg;
  logic       xreq_rx_ready_reg;
  logic       xrsp_tx_valid_reg;
  logic       xrsp_rx_ready_reg;

  rrs_xport u_xport (
    .clk           (core_free_clk),
    .rst_n         (core_rst_sync_n),
    .bank_clk      (bank_clk),
    .part_id       (part_id),
    .lkp_valid     (lkp_valid),
    .lkp_ready     (lkp_ready),
    .lkp_entry     (lkp_entry),
    .lkp_sb        (lkp_sb),
    .lkp_wlg       (lkp_wlg),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_sb        (die_sb[done_die]),
    .upd_wlg       (die_wlg[done_die]),
    .upd_level     (die_level[done_die]),
    .upd_applied   (die_applied[done_die]),
    .upd_bins      (done_bins),
    .upd_busy      (upd_busy),
    .rsp_valid     (rsp_valid),
    .rsp_entry     (rsp_entry),
    .rsp_data      (rsp_data),
    .xreq_tx_valid (xreq_tx_valid_reg),
    .xreq_tx_ready (xreq_tx_ready),
    .xreq_tx_data  (xreq_tx_data),
    .xreq_tx_side  (xreq_tx_side),
    .xreq_rx_valid (xreq_rx_valid),
    .xreq_rx_ready (xreq_rx_ready_reg),
    .xreq_rx_data  (xreq_rx_data),
    .xreq_rx_side  (xreq_rx_side),
    .xrsp_tx_valid (xrsp_tx_valid_reg),
    .xrsp_tx_ready (xrsp_tx_ready),
    .xrsp_tx_data  (xrsp_tx_data),
    .xrsp_tx_side  (xrsp_tx_side),
    .xrsp_rx_valid (xrsp_rx_valid),
    .xrsp_rx_ready (xrsp_rx_ready_reg),
    .xrsp_rx_data  (xrsp_rx_data),
    .xrsp_rx_side  (xrsp_rx_side),
    .init_done     (init_done),
    .bank_active   (bank_active)
  );

  assign queue_work = dsc_work
                    | roq_busy
                    | cmd_busy
                    | rsp_valid
                    | done_valid
                    | free_valid
                    | ~core_rst_sync_n
                    | ~core_rst_late_n
                    | ~chan_rst_core_n;

  // ------------------------------------------------------------------------
  // Ports, gated by the synchronized resets behind them
  // ------------------------------------------------------------------------

  // Each gate uses the view that clears the port register, so the port
  // closes at the edge at which that logic enters reset and the register
  // agrees with the port about every transfer.
  assign dsc_ready     = dsc_ready_reg & core_rst_sync_n;
  assign cmd_valid     = cmd_valid_reg & core_rst_sync_n & chan_rst_core_n;
  assign cpl_ready     = cpl_ready_reg & chan_rst_sync_n;
  assign xreq_tx_valid = xreq_tx_valid_reg & core_rst_sync_n;
  assign xreq_rx_ready = xreq_rx_ready_reg & core_rst_sync_n;
  assign xrsp_tx_valid = xrsp_tx_valid_reg & core_rst_sync_n;
  assign xrsp_rx_ready = xrsp_rx_ready_reg & core_rst_sync_n;

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
