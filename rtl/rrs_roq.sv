// ==========================================================================
// rrs_roq.sv -- reorder queue with oldest-first issue
// ==========================================================================

module rrs_roq #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chan_rst_n,

  // Read descriptor in
  input  logic        alloc_valid,
  output logic        alloc_ready,
  input  logic [2:0]  alloc_die,
  input  logic [7:0]  alloc_sb,
  input  logic [7:0]  alloc_wl,
  input  logic [2:0]  alloc_level,

  // Estimate lookup out
  output logic        lkp_valid,
  input  logic        lkp_ready,
  output logic [5:0]  lkp_entry,
  output logic [7:0]  lkp_sb,
  output logic [3:0]  lkp_wlg,

  // Estimate response in
  input  logic        rsp_valid,
  input  logic [5:0]  rsp_entry,
  input  logic [55:0] rsp_offsets,

  // Die status from the retry machines
  input  logic [7:0]  die_outstanding,
  input  logic [7:0]  die_owned,
  input  logic [39:0] die_step,

  // Issue pick, in the cycle of the pick
  output logic        take_valid,
  output logic [2:0]  take_die,
  output logic [5:0]  take_entry,

  // Picked read, one cycle later
  output logic        pick_valid,
  input  logic        pick_ready,
  output logic [2:0]  pick_die,
  output logic [4:0]  pick_step,
  output logic [7:0]  pick_sb,
  output logic [7:0]  pick_wl,
  output logic [2:0]  pick_level,
  output logic [55:0] pick_offsets,

  // Completion of an issued read
  input  logic        done_valid,
  input  logic [5:0]  done_entry,
  input  logic [2:0]  done_die,
  input  logic        done_end,

  output logic        busy
);

  localparam int INDEX = $clog2(DEPTH);

  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] LOOKUP = 2'd1;
  localparam logic [1:0] READY  = 2'd2;
  localparam logic [1:0] ISSUED = 2'd3;

  // ------------------------------------------------------------------------
  // Entry storage
  // ------------------------------------------------------------------------

  logic [1:0]  state     [DEPTH];
  logic        holds_die [DEPTH];
  logic [2:0]  die       [DEPTH];
  logic [7:0]  sb        [DEPTH];
  logic [7:0]  wl        [DEPTH];
  logic [2:0]  level     [DEPTH];
  logic [55:0] estimate  [DEPTH];

  // older[i][j], kept for i < j only, is set when entry i is older than j
  logic [DEPTH-1:0] older [DEPTH];

  // ------------------------------------------------------------------------
  // Allocation
  // ------------------------------------------------------------------------

  logic [DEPTH-1:0] free_vec;
  logic [INDEX-1:0] free_index;
  logic [DEPTH-1:0] lowest_free;
  logic [DEPTH-1:0] alloc_entry;
  logic             has_free;
  logic             alloc_fire;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free_vec[i] = state[i] == FREE;
    end
  end

  // Lowest free entry
  always_comb begin
    free_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free_vec[i]) begin
        free_index = INDEX'(i);
      end
    end
  end

  // The entry writes take the handshake last, because lkp_ready comes
  // late from the lookup and update arbitration of rrs_xport.
  assign lowest_free = free_vec & (~free_vec + 1'b1);
  assign has_free    = |free_vec;
  assign lkp_valid   = alloc_valid & has_free;
  assign alloc_ready = has_free & lkp_ready;
  assign alloc_fire  = alloc_valid & alloc_ready;
  assign alloc_entry = lowest_free & {DEPTH{alloc_fire}};
  assign lkp_entry   = 6'(free_index);
  assign lkp_sb      = alloc_sb;
  assign lkp_wlg     = alloc_wl[7:4];

  // ------------------------------------------------------------------------
  // Order of reads per die
  // ------------------------------------------------------------------------

  // An entry waits for the entry allocated just before it for the same die,
  // so that it is never issued ahead of an older read still in LOOKUP.
  // Reads of one die end in allocation order, so that entry is the last of
  // the older ones to be freed.
  logic [INDEX-1:0] die_last      [8];
  logic [7:0]       die_last_live;
  logic [INDEX-1:0] previous      [DEPTH];
  logic [DEPTH-1:0] waiting;
  logic             end_fire;
  logic             alloc_waits;

  assign end_fire    = done_valid & done_end;
  assign alloc_waits = die_last_live[alloc_die] & ~(end_fire & (INDEX'(done_entry) == die_last[alloc_die]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting       <= '0;
      die_last_live <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (alloc_entry[i]) begin
          waiting[i] <= alloc_waits;
        end else if (end_fire && previous[i] == INDEX'(done_entry)) begin
          waiting[i] <= 1'b0;
        end
      end
      if (end_fire && die_last[done_die] == INDEX'(done_entry)) begin
        die_last_live[done_die] <= 1'b0;
      end
      if (alloc_fire) begin
        die_last_live[alloc_die] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      die_last[alloc_die] <= free_index;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (alloc_entry[i]) begin
        previous[i] <= die_last[alloc_die];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Oldest-first pick
  // ------------------------------------------------------------------------

  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] grant;
  logic             pick_load;
  logic             pick_allowed;
  logic [INDEX-1:0] pick_index;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = (state[i] == READY)
                  & ~waiting[i]
                  & ~die_outstanding[die[i]]
                  & (holds_die[i] | ~die_owned[die[i]]);
    end
  end

  // An entry is granted when no older entry is eligible
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      grant[i] = eligible[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          grant[i] = grant[i] & ~(eligible[j] & older[j][i]);
        end else if (j > i) begin
          grant[i] = grant[i] & ~(eligible[j] & ~older[i][j]);
        end
      end
    end
  end

  assign pick_load    = ~pick_valid | pick_ready;
  assign pick_allowed = pick_load & chan_rst_n;
  assign take_valid   = pick_allowed & (|eligible);

  always_comb begin
    take_entry = 6'd0;
    take_die   = 3'd0;
    for (int i = 0; i < DEPTH; i++) begin
      take_entry = take_entry | ({6{grant[i]}} & 6'(i));
      take_die   = take_die | ({3{grant[i]}} & die[i]);
    end
  end

  // ------------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        state[i]     <= FREE;
        holds_die[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (alloc_entry[i]) begin
          state[i]     <= LOOKUP;
          holds_die[i] <= 1'b0;
        end
        if (rsp_valid && rsp_entry == 6'(i) && state[i] == LOOKUP) begin
          state[i] <= READY;
        end
        if (take_valid && grant[i]) begin
          state[i]     <= ISSUED;
          holds_die[i] <= 1'b1;
        end
        if (!chan_rst_n && state[i] == ISSUED) begin
          state[i] <= READY;
        end
        if (done_valid && done_entry == 6'(i)) begin
          state[i] <= done_end ? FREE : READY;
        end
      end
    end
  end

  // Payload and age, written before they are read
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (alloc_entry[i]) begin
        die[i]   <= alloc_die;
        sb[i]    <= alloc_sb;
        wl[i]    <= alloc_wl;
        level[i] <= alloc_level;
        for (int j = 0; j < DEPTH; j++) begin
          if (j < i) begin
            older[j][i] <= 1'b1;
          end else if (j > i) begin
            older[i][j] <= 1'b0;
          end
        end
      end
      if (rsp_valid && rsp_entry == 6'(i) && state[i] == LOOKUP) begin
        estimate[i] <= rsp_offsets;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pick register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || !chan_rst_n) begin
      pick_valid <= 1'b0;
      pick_index <= '0;
      pick_die   <= 3'd0;
      pick_step  <= 5'd0;
    end else if (pick_load) begin
      pick_valid <= take_valid;
      pick_index <= INDEX'(take_entry);
      pick_die   <= take_die;
      pick_step  <= die_step[5*take_die +: 5];
    end
  end

  assign pick_sb      = sb[pick_index];
  assign pick_wl      = wl[pick_index];
  assign pick_level   = level[pick_index];
  assign pick_offsets = estimate[pick_index];

  assign busy = ~(&free_vec) | pick_valid;

  // ------------------------------------------------------------------------
  // Assertions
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
      single_grant: assert ((grant & (grant - 1'b1)) == '0);
      ended_entry_not_waiting: assert (!(end_fire && waiting[INDEX'(done_entry)]));
      response_for_lookup: assert (!rsp_valid || (rsp_entry < 6'(DEPTH) && state[INDEX'(rsp_entry)] == LOOKUP));
    end
  end
`endif

endmodule
