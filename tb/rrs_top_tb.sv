// ==========================================================================
// rrs_top_tb.sv -- self-checking testbench of rrs_top
// ==========================================================================

`timescale 1ns/1ps

module rrs_top_tb;

  import rrs_tb_pkg::*;

  // ========================================================================
  // Clocks and resets
  // ========================================================================

  // Channel clocks differ in period and phase, all within 1% of 2.5 ns.
  localparam real CHANNEL_HALF [8] = '{1.249, 1.251, 1.247, 1.253, 1.246, 1.254, 1.248, 1.252};

  real    core_period = 1.25;
  real    core_last_edge = 0.0;
  real    channel_last_edge [8] = '{default: 0.0};
  real    channel_next_edge [8] = '{default: 0.0};
  real    core_reset_ns = 0.0;
  real    core_release_ns = -1.0e9;
  real    channel_reset_ns [8] = '{default: 0.0};
  real    channel_release_ns [8] = '{default: -1.0e9};
  longint core_edge = 0;
  longint channel_edge [8] = '{default: 0};

  // First rising edge after each change of a reset pin, in core and in
  // channel edges. The clocks start with every reset pin low, so each pin
  // counts as fallen before edge 1 of every clock.
  longint core_fall_first = 0;
  longint core_rise_first = -1000000;
  longint channel_fall_core [8] = '{default: 0};
  longint channel_rise_core [8] = '{default: -1000000};
  longint channel_fall_first [8] = '{default: 0};
  longint channel_rise_first [8] = '{default: -1000000};

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic ch_clk [8] = '{default: 0};
  logic ch_rst_n [8] = '{default: 0};

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
      core_last_edge = $realtime;
    end
  end

  // edge labels, counted away from the rising edge to avoid races
  always @(negedge core_clk)
    core_edge++;

  for (genvar n = 0; n < 8; n++) begin : clocks
    initial begin
      #(0.113 + 0.311 * n);
      forever begin
        channel_next_edge[n] = $realtime + CHANNEL_HALF[n];
        #(CHANNEL_HALF[n]);
        ch_clk[n] = !ch_clk[n];
        channel_last_edge[n] = $realtime;
        if (!ch_clk[n])
          channel_edge[n]++;
      end
    end
  end

  function automatic real channel_period(int n);
    return 2.0 * CHANNEL_HALF[n];
  endfunction

  // ========================================================================
  // Design
  // ========================================================================

  logic        desc_valid = 0;
  logic        desc_ready;
  logic [63:0] desc_data = '0;
  logic        cmd_valid [8];
  logic        cmd_ready [8];
  logic [79:0] cmd_data [8];
  logic        cpl_valid [8];
  logic        cpl_ready [8];
  logic [63:0] cpl_data [8];
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

`define RRS_CHANNEL_PORTS(n) \
    .ch``n``_clk       (ch_clk[n]), \
    .ch``n``_rst_n     (ch_rst_n[n]), \
    .ch``n``_cmd_valid (cmd_valid[n]), \
    .ch``n``_cmd_ready (cmd_ready[n]), \
    .ch``n``_cmd_data  (cmd_data[n]), \
    .ch``n``_cpl_valid (cpl_valid[n]), \
    .ch``n``_cpl_ready (cpl_ready[n]), \
    .ch``n``_cpl_data  (cpl_data[n]),

  rrs_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    `RRS_CHANNEL_PORTS(0)
    `RRS_CHANNEL_PORTS(1)
    `RRS_CHANNEL_PORTS(2)
    `RRS_CHANNEL_PORTS(3)
    `RRS_CHANNEL_PORTS(4)
    `RRS_CHANNEL_PORTS(5)
    `RRS_CHANNEL_PORTS(6)
    `RRS_CHANNEL_PORTS(7)
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

`undef RRS_CHANNEL_PORTS

  // ========================================================================
  // Edges counted from a reset pin change
  // ========================================================================

  // Edge counters advance on the falling edge, so at a rising edge they
  // give its number without a race. A mark is the number of the next rising
  // edge, taken when a pin changes.
  function automatic longint next_core_edge();
    return core_edge + (core_clk ? 1 : 0);
  endfunction

  function automatic longint next_channel_edge(int n);
    return channel_edge[n] + (ch_clk[n] ? 1 : 0);
  endfunction

  // number of the present rising edge after a mark, the first being 1
  function automatic longint core_edge_after(longint mark);
    return core_edge - mark + 1;
  endfunction

  function automatic longint channel_edge_after(int n, longint mark);
    return channel_edge[n] - mark + 1;
  endfunction

  // Test mode bypasses the synchronizers, so the ports close at once.
  function automatic int open_edges();
    return test_mode ? 0 : PORT_OPEN_EDGES;
  endfunction

  function automatic bit core_closed();
    return !core_rst_n && core_edge_after(core_fall_first) > open_edges();
  endfunction

  function automatic bit command_closed(int n);
    if (!ch_rst_n[n])
      return core_edge_after(channel_fall_core[n]) > open_edges();
    return !test_mode && core_edge_after(channel_rise_core[n]) < CMD_FIRST_EDGE;
  endfunction

  function automatic bit completion_closed(int n);
    if (!ch_rst_n[n])
      return channel_edge_after(n, channel_fall_first[n]) > open_edges();
    return !test_mode && channel_edge_after(n, channel_rise_first[n]) < CPL_FIRST_EDGE;
  endfunction

  function automatic string command_closed_text(int n);
    if (!core_rst_n && core_edge_after(core_fall_first) > open_edges())
      return $sformatf("at core edge %0d after core_rst_n fell", core_edge_after(core_fall_first));
    if (!ch_rst_n[n])
      return $sformatf("at core edge %0d after ch%0d_rst_n fell", core_edge_after(channel_fall_core[n]), n);
    return $sformatf("at core edge %0d after ch%0d_rst_n rose", core_edge_after(channel_rise_core[n]), n);
  endfunction

  function automatic string completion_closed_text(int n);
    if (!ch_rst_n[n])
      return $sformatf("at channel edge %0d after ch%0d_rst_n fell", channel_edge_after(n, channel_fall_first[n]), n);
    return $sformatf("at channel edge %0d after ch%0d_rst_n rose", channel_edge_after(n, channel_rise_first[n]), n);
  endfunction

  // ========================================================================
  // Outputs at power-up
  // ========================================================================

  // At power-up every output is unknown until it has closed. It counts as
  // closed at the first edge after the earliest closing edge that finds it
  // low, and it must be low after edge POWER_UP_EDGES of its clock. Until
  // then no check reads it and no bench model transfers on it.
  bit desc_known = 0;
  bit command_known [8] = '{default: 0};
  bit completion_known [8] = '{default: 0};

  function automatic int power_up_edges();
    return test_mode ? 0 : POWER_UP_EDGES;
  endfunction

  function automatic bit power_up_closed(logic value, longint edge_number, string what, string clock);
    if (edge_number <= open_edges())
      return 0;
    if (value === 1'b0)
      return 1;
    if (edge_number <= power_up_edges())
      return 0;
    error($sformatf("%s is %b at %s edge %0d after power-up, and should have closed after edge %0d",
                    what, value, clock, edge_number, power_up_edges()));
    return 1;
  endfunction

  // ========================================================================
  // Scoreboard and sequencers
  // ========================================================================

  scoreboard_c board = new;
  sequencer_c  sequencer [8];
  real         watchdog_ns = 60000.0;
  string       test_name = "workload";
  int          seed = 1;

  function automatic void error(string text);
    board.now_ns = $realtime;
    board.fail(text);
  endfunction

  function automatic logic [63:0] noise64();
    return {$urandom, $urandom};
  endfunction

  // Bins fall off linearly on both sides of a valley that is fixed per row
  // and level, so repeated reads of one row converge on it. A read with
  // fixed bins can give every completion after its first other bins.
  function automatic logic [191:0] make_bins(read_c read, int applied);
    logic [191:0] bin_counts;
    int           truth;
    int           slope;
    int           value;
    if (read == null)
      return {noise64(), noise64(), noise64()};
    if (read.fixed_bins && read.later_distinct && read.commands > 1)
      return read.later_bins;
    if (read.fixed_bins)
      return read.bin_counts;
    truth = ((read.row * 37 + read.level * 11) % 97) - 48;
    slope = 6 + (read.row * 13 + read.level * 7) % 50;
    for (int i = 0; i < 16; i++) begin
      value = applied + 2 * (i - 8) - truth;
      if (value < 0)
        value = -value;
      value = value * slope + int'($urandom_range(0, 3));
      if (value > 4095)
        value = 4095;
      bin_counts[12*i +: 12] = 12'(value);
    end
    return bin_counts;
  endfunction

  function automatic bit beat_held(completion_c item, int beat);
    if (item == null || item.read == null)
      return 0;
    return item.read.hold_beat == beat;
  endfunction

  // ========================================================================
  // Descriptor port
  // ========================================================================

  logic [63:0] desc_words[$];
  read_c       desc_reads[$];
  int          desc_gap_pct = 0;
  bit          desc_first_seen = 0;
  bit          desc_first_access = 0;

  always @(posedge core_clk) begin
    bit ready;

    board.now_ns = $realtime;
    if (!desc_known)
      desc_known = power_up_closed(desc_ready, core_edge_after(core_fall_first), "desc_ready", "core_clk");
    ready = desc_known && desc_ready;

    // reset gating and the initialization sweep
    if (ready && core_closed())
      error($sformatf("desc_ready high at core edge %0d after core_rst_n fell", core_edge_after(core_fall_first)));
    if (ready && core_rst_n && core_edge_after(core_rise_first) < (test_mode ? SWEEP_CYCLES + 1 : DESC_FIRST_EDGE))
      error($sformatf("desc_ready high at core edge %0d after core_rst_n rose, inside the sweep",
                      core_edge_after(core_rise_first)));
    if (!ready && core_rst_n && !test_mode && core_edge_after(core_rise_first) == DESC_FIRST_EDGE)
      error($sformatf("desc_ready still low at core edge %0d after core_rst_n rose", DESC_FIRST_EDGE));
    if (!core_rst_n)
      desc_first_seen = 0;

    if (ready && !desc_first_seen) begin
      desc_first_seen = 1;
      desc_first_access = desc_valid;
    end

    if (desc_valid && ready) begin
      board.descriptor(desc_data, desc_reads[0], $realtime, core_edge);
      void'(desc_words.pop_front());
      void'(desc_reads.pop_front());
    end

    // a descriptor once offered stays until taken
    if (!desc_valid || ready) begin
      if (desc_words.size() != 0 && int'($urandom_range(0, 99)) >= desc_gap_pct) begin
        desc_valid <= 1;
        desc_data <= desc_words[0];
      end else begin
        desc_valid <= 0;
        desc_data <= noise64();
      end
    end
  end

  // ========================================================================
  // Channels
  // ========================================================================

  for (genvar n = 0; n < 8; n++) begin : channel

    longint      present_edge;
    real         present_ns;
    bit          waiting = 0;
    logic [79:0] held_data;

    // ---------------------------------------------------------- commands
    always @(posedge core_clk) begin
      read_c       read;
      completion_c item;
      int          step;
      bit          closed;
      bit          valid;

      if (!command_known[n])
        command_known[n] = power_up_closed(cmd_valid[n], core_edge_after(core_fall_first),
                                           $sformatf("ch%0d_cmd_valid", n), "core_clk");
      valid = command_known[n] && cmd_valid[n];

      closed = core_closed() || command_closed(n);
      if (closed && valid)
        error($sformatf("channel %0d: cmd_valid high %s", n, command_closed_text(n)));

      // valid held and data stable until taken, also at the edges at which
      // the port is still open after a reset pin has fallen
      if (waiting && !closed && (!valid || cmd_data[n] != held_data))
        error($sformatf("channel %0d: command %h withdrawn or changed before it was taken", n, held_data));
      if (valid && !(waiting && !closed)) begin
        present_edge = core_edge;
        present_ns = $realtime - core_period;
      end

      // the sequencer drops what it takes while its channel reset is asserted
      if (valid && cmd_ready[n] && !ch_rst_n[n]) begin
        void'(board.command(n, cmd_data[n], present_ns, present_edge, $realtime, 1, step));
      end else if (valid && cmd_ready[n]) begin
        read = board.command(n, cmd_data[n], present_ns, present_edge, $realtime, 0, step);
        item = new;
        item.die = int'(cmd_data[n][61:59]);
        item.tag = cmd_data[n][78];
        item.step = step;
        item.applied = offset_of(cmd_data[n][55:0], int'(cmd_data[n][58:56]));
        item.pass = (read == null) || (step >= read.pass_step);
        item.bin_counts = make_bins(read, offset_of(cmd_data[n][55:0], int'(cmd_data[n][58:56])));
        item.junk = 59'(noise64());
        item.due_ns = $realtime + DIE_LATENCY * channel_period(n);
        item.read = read;
        sequencer[n].push(item);
      end
      waiting = valid && !cmd_ready[n];
      held_data = cmd_data[n];

      cmd_ready[n] <= !sequencer[n].stop_ready && int'($urandom_range(0, 99)) < sequencer[n].ready_pct;
    end

    // ------------------------------------------------------- completions
    always @(posedge ch_clk[n]) begin
      completion_c item;
      bit          ready;

      board.now_ns = $realtime;
      if (!completion_known[n])
        completion_known[n] = power_up_closed(cpl_ready[n], channel_edge_after(n, channel_fall_first[n]),
                                              $sformatf("ch%0d_cpl_ready", n), $sformatf("ch%0d_clk", n));
      ready = completion_known[n] && cpl_ready[n];

      if (ready && completion_closed(n))
        error($sformatf("channel %0d: cpl_ready high %s", n, completion_closed_text(n)));
      if (!ready && ch_rst_n[n] && !test_mode && channel_edge_after(n, channel_rise_first[n]) == CPL_FIRST_EDGE)
        error($sformatf("channel %0d: cpl_ready still low at channel edge %0d after ch%0d_rst_n rose", n, CPL_FIRST_EDGE, n));

      // The completion under way goes on while the port is still open after
      // the pin has fallen. Later the sequencer offers only what it will
      // send from beat 0 after the reset.
      if (!ch_rst_n[n] && channel_edge_after(n, channel_fall_first[n]) > open_edges()) begin
        sequencer[n].first_ready_seen = 0;
        item = sequencer[n].current;
        cpl_valid[n] <= (item != null);
        cpl_data[n] <= (item != null) ? sequencer[n].beat_data() : noise64();
      end else begin
        if (ready && ch_rst_n[n] && !sequencer[n].first_ready_seen) begin
          sequencer[n].first_ready_seen = 1;
          sequencer[n].first_access = cpl_valid[n];
        end

        if (cpl_valid[n] && ready) begin
          item = sequencer[n].current;
          if (sequencer[n].beat == 0) begin
            sequencer[n].beat0_ns = $realtime;
            item.beat0_ns = $realtime;
          end

          // a core reset drains beats, and the last one frees the die
          if (sequencer[n].beat == 3) begin
            board.completion(n, item.die, item.tag, item.pass, item.bin_counts, $realtime);
            if (item.read != null) begin
              item.read.completions++;
              item.read.delivered_steps.push_back(item.step);
              item.read.delivered_applied.push_back(item.applied);
              item.read.delivered_counts.push_back(saturate_bins(item.bin_counts));
            end
            item.end_ns = $realtime;
            item.done = 1;
            sequencer[n].current = null;
          end else
            sequencer[n].beat++;
        end

        if (ch_rst_n[n])
          sequencer[n].pick($realtime);
        item = sequencer[n].current;
        if (!cpl_valid[n] || ready) begin
          if (item != null && !beat_held(item, sequencer[n].beat) && int'($urandom_range(0, 99)) >= sequencer[n].gap_pct) begin
            cpl_valid[n] <= 1;
            cpl_data[n] <= sequencer[n].beat_data();
          end else begin
            cpl_valid[n] <= 0;
            cpl_data[n] <= noise64();
          end
        end
      end
    end

    initial begin
      cmd_ready[n] = 0;
      cpl_valid[n] = 0;
      cpl_data[n] = '0;
    end
  end

  // ========================================================================
  // Reset helpers
  // ========================================================================

  function automatic bit near_edge();
    real now = $realtime;
    if (now - core_last_edge < 0.005 || core_last_edge + core_period / 2.0 - now < 0.005)
      return 1;
    for (int n = 0; n < 8; n++)
      if (now - channel_last_edge[n] < 0.005 || channel_next_edge[n] - now < 0.005)
        return 1;
    return 0;
  endfunction

  // Reset edges are moved off every clock edge by a few picoseconds, so that
  // no transfer is judged on a reset and a clock that change together.
  task automatic clear_of_edges();
    while (near_edge())
      #0.007;
  endtask

  // A reset reaches the logic behind a port at the edge after the port has
  // closed, so what the port took until then belongs to the state that the
  // reset clears.
  task automatic core_reset_reached();
    repeat (open_edges())
      @(posedge core_clk);
    #0.001;
    board.core_reset($realtime);
  endtask

  // The sequencer drops what it takes while the pin is low and abandons
  // everything else once the completion port has closed. A completion whose
  // last beat the port took before then may be served or flushed inside.
  task automatic channel_reset_reached(int n);
    repeat (open_edges())
      @(posedge ch_clk[n]);
    #0.001;
    board.channel_reset(n, $realtime);
    sequencer[n].abandon();
  endtask

  // at the release of one reset while the other is still asserted
  function automatic void end_overlap(int n);
    real overlap;
    overlap = $realtime - ((core_reset_ns > channel_reset_ns[n]) ? core_reset_ns : channel_reset_ns[n]);
    if (overlap >= core_reset_min() - 0.1)
      board.clear_tags(n, $realtime);
  endfunction

  task automatic core_reset(real length_ns);
    clear_of_edges();
    core_rst_n = 0;
    core_reset_ns = $realtime;
    core_fall_first = next_core_edge();
    for (int n = 0; n < 8; n++)
      if (!ch_rst_n[n])
        board.both_resets(n, $realtime);
    fork
      core_reset_reached();
    join_none
    #(length_ns);
    core_release();
  endtask

  task automatic core_release();
    clear_of_edges();
    for (int n = 0; n < 8; n++)
      if (!ch_rst_n[n])
        end_overlap(n);
    core_rst_n = 1;
    core_release_ns = $realtime;
    core_rise_first = next_core_edge();
  endtask

  task automatic channel_reset(int n, real length_ns);
    clear_of_edges();
    ch_rst_n[n] = 0;
    channel_reset_ns[n] = $realtime;
    channel_fall_first[n] = next_channel_edge(n);
    channel_fall_core[n] = next_core_edge();
    if (!core_rst_n)
      board.both_resets(n, $realtime);
    fork
      channel_reset_reached(n);
    join_none
    #(length_ns);
    channel_release(n);
  endtask

  task automatic channel_release(int n);
    clear_of_edges();
    if (!core_rst_n)
      end_overlap(n);
    ch_rst_n[n] = 1;
    channel_release_ns[n] = $realtime;
    channel_rise_first[n] = next_channel_edge(n);
    channel_rise_core[n] = next_core_edge();
  endtask

  function automatic real core_reset_min();
    return 8.0 * core_period;
  endfunction

  // eight cycles of the channel clock, and never under 16 core cycles
  function automatic real channel_reset_min(int n);
    if (8.0 * channel_period(n) > 16.0 * core_period)
      return 8.0 * channel_period(n);
    return 16.0 * core_period;
  endfunction

  task automatic wait_ready(int limit);
    for (int i = 0; i < limit && !desc_ready; i++)
      @(posedge core_clk);
    if (!desc_ready)
      error("desc_ready did not rise after the initialization sweep");
  endtask

  // Every reset at its minimum length, asserted together, released apart.
  task automatic all_resets();
    fork
      core_reset(core_reset_min());
      channel_reset(0, channel_reset_min(0));
      channel_reset(1, channel_reset_min(1));
      channel_reset(2, channel_reset_min(2));
      channel_reset(3, channel_reset_min(3));
      channel_reset(4, channel_reset_min(4));
      channel_reset(5, channel_reset_min(5));
      channel_reset(6, channel_reset_min(6));
      channel_reset(7, channel_reset_min(7));
    join
  endtask

  // At power-up the pins are already low. Each is held for its minimum
  // length from the first edge of its clock, the core reset released first.
  task automatic power_up_core();
    fork
      core_reset_reached();
    join_none
    @(posedge core_clk);
    #(core_reset_min());
    core_release();
  endtask

  task automatic power_up_channel(int n);
    fork
      channel_reset_reached(n);
    join_none
    @(posedge ch_clk[n]);
    #(channel_reset_min(n));
    channel_release(n);
  endtask

  task automatic power_up();
    fork
      power_up_core();
      power_up_channel(0);
      power_up_channel(1);
      power_up_channel(2);
      power_up_channel(3);
      power_up_channel(4);
      power_up_channel(5);
      power_up_channel(6);
      power_up_channel(7);
    join
    wait_ready(400);
  endtask

  // ========================================================================
  // Stimulus helpers
  // ========================================================================

  task automatic send(logic [63:0] word, read_c read = null);
    desc_words.push_back(word);
    desc_reads.push_back(read);
  endtask

  function automatic read_c new_read(int channel, int die, int sb, int wl, int level, int pass_step = 0);
    read_c read = board.new_read(channel, die, sb, wl, level);
    read.pass_step = pass_step;
    return read;
  endfunction

  task automatic send_read(read_c read);
    send(read.word(), read);
  endtask

  function automatic logic [55:0] pattern_deltas(int step, int spread);
    logic [55:0] deltas;
    for (int k = 0; k < 7; k++)
      deltas[8*k +: 8] = 8'(((step * 29 + k * 53 + 7) % (2 * spread + 1)) - spread);
    return deltas;
  endfunction

  task automatic configure(int count, int spread);
    for (int s = 0; s < 16; s++)
      send(step_word(s, pattern_deltas(s, spread)));
    send(count_word(count));
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_command(read_c read, int count, int limit);
    for (int i = 0; i < limit && read.commands < count; i++)
      @(posedge core_clk);
    if (read.commands < count)
      error($sformatf("read %0d: command %0d not seen within %0d cycles", read.id, count, limit));
  endtask

  function automatic bit quiet();
    if (desc_words.size() != 0 || board.pending_reads() != 0)
      return 0;
    for (int i = 0; i < 64; i++)
      if (board.dies[i].outstanding)
        return 0;
    for (int n = 0; n < 8; n++)
      if (sequencer[n].busy())
        return 0;
    return 1;
  endfunction

  function automatic bit sequencers_idle();
    for (int n = 0; n < 8; n++)
      if (sequencer[n].busy())
        return 0;
    return 1;
  endfunction

  // Wait until every read has ended, then a little longer for stray output.
  task automatic drain(int limit);
    int       calm = 0;
    int       still = 0;
    longint   seen = board.total_commands;
    for (int i = 0; i < limit; i++) begin
      @(posedge core_clk);
      if (quiet())
        calm++;
      else
        calm = 0;
      if (board.total_commands != seen || !sequencers_idle() || desc_words.size() != 0) begin
        seen = board.total_commands;
        still = 0;
      end else
        still++;
      if (still == 64)
        board.settle_options($realtime);
      if (calm > 40)
        return;
    end
    error($sformatf("drain: %0d reads still pending after %0d cycles", board.pending_reads(), limit));
    foreach (board.dies[i])
      if (board.dies[i].queue.size() != 0)
        $display("  channel %0d die %0d: read %0d step %0d, %0d commands, outstanding %0d stale %0d",
                 i / 8, i % 8, board.dies[i].queue[0].id, board.dies[i].queue[0].step,
                 board.dies[i].queue[0].commands, board.dies[i].outstanding, board.dies[i].stale);
  endtask

  // ------------------------------------------------------------------------
  // Random traffic
  // ------------------------------------------------------------------------

  bit traffic_on = 0;
  int traffic_per_die = 3;
  int traffic_fail_pct = 40;
  int traffic_misc_pct = 0;
  int traffic_next_channel = 0;

  // Two wordline groups per superblock give 512 rows, few enough that rows
  // are read again with the estimates that earlier reads left.
  int traffic_groups = 2;

  function automatic int random_pass_step();
    int roll = int'($urandom_range(0, 99));
    if (roll >= traffic_fail_pct)
      return 0;
    if (roll >= traffic_fail_pct / 3)
      return 1;
    if (roll >= traffic_fail_pct / 8)
      return 2;
    return 99;
  endfunction

  function automatic logic [63:0] malformed_sample();
    case ($urandom_range(0, 6))
      0:       return {2'b10, 62'(noise64())};
      1:       return {2'b11, 62'(noise64())};
      2:       return read_word($urandom_range(0, 7), $urandom_range(0, 7), $urandom_range(0, 255),
                                $urandom_range(0, 255), 7);
      3:       return read_word($urandom_range(0, 7), $urandom_range(0, 7), $urandom_range(0, 255),
                                $urandom_range(0, 255), 1) | (64'd1 << $urandom_range(0, 36));
      4:       return {2'b01, 2'($urandom_range(2, 3)), 60'(noise64())};
      5:       return {2'b01, 2'b01, 4'($urandom_range(1, 15)), 51'd0, 5'd2};
      default: return {2'b01, 2'b01, 4'd0, 51'd0, 5'($urandom_range(17, 31))};
    endcase
  endfunction

  function automatic read_c random_read();
    int          channel = -1;
    int          die = 0;
    int          sb;
    int          wl;
    int          fewest = 1 << 30;
    int          live;
    read_c       read;

    // least loaded channel and die
    for (int i = 0; i < 8; i++) begin
      int c = (traffic_next_channel + i) % 8;
      live = 0;
      for (int d = 0; d < 8; d++)
        live += board.die_of(c, d).live;
      if (live < fewest) begin
        fewest = live;
        channel = c;
      end
    end
    traffic_next_channel = (channel + 1) % 8;
    fewest = 1 << 30;
    for (int d = 0; d < 8; d++)
      if (board.die_of(channel, d).live < fewest) begin
        fewest = board.die_of(channel, d).live;
        die = d;
      end
    if (fewest >= traffic_per_die)
      return null;

    // a row that no other channel is updating
    for (int tries = 0; tries < 32; tries++) begin
      sb = int'($urandom_range(0, 255));
      wl = int'($urandom_range(0, traffic_groups - 1)) * 16 + int'($urandom_range(0, 15));
      if (board.row_free(channel, (sb << 4) | (wl >> 4), $realtime))
        break;
      if (tries == 31)
        return null;
    end
    read = new_read(channel, die, sb, wl, int'($urandom_range(0, 6)), random_pass_step());
    return read;
  endfunction

  task automatic traffic_loop();
    read_c read;
    while (traffic_on) begin
      @(posedge core_clk);
      if (desc_words.size() >= 2)
        continue;
      if (traffic_misc_pct != 0 && int'($urandom_range(0, 99)) < traffic_misc_pct) begin
        if ($urandom_range(0, 1) == 0)
          send(malformed_sample());
        else
          send(step_word($urandom_range(0, 15), pattern_deltas($urandom_range(0, 99), 40)));
        continue;
      end
      read = random_read();
      if (read != null)
        send_read(read);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    @(posedge core_clk);
  endtask

  // ========================================================================
  // Tests
  // ========================================================================

  // ------------------------------------------------------------------------
  // Sustained workload
  // ------------------------------------------------------------------------

  task automatic test_workload();
    longint start_edge;
    longint start_commands;
    real    start_ns;
    real    rate;

    power_up();
    configure(3, 24);
    traffic_per_die = 3;
    traffic_fail_pct = 40;
    start_traffic();
    wait_cycles(400);

    start_edge = core_edge;
    start_commands = board.total_commands;
    start_ns = $realtime;
    wait_cycles(2000);
    rate = 100.0 * real'(board.total_commands - start_commands) / real'(core_edge - start_edge);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE command_rate_pct %0.1f", rate);
    if (rate < 95.0)
      error($sformatf("command rate %0.1f per 100 cycles is under 95", rate));

    stop_traffic();
    drain(4000);
  endtask

  // ------------------------------------------------------------------------
  // Idle after configuration
  // ------------------------------------------------------------------------

  task automatic test_idle();
    real start_ns;
    power_up();
    configure(3, 24);
    drain(400);
    wait_cycles(64);
    start_ns = $realtime;
    for (int i = 0; i < 1000; i++) begin
      @(posedge core_clk);
      if (!desc_ready)
        error("desc_ready low while idle");
    end
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (board.total_commands != 0)
      error($sformatf("%0d commands without any read", board.total_commands));
  endtask

  // ------------------------------------------------------------------------
  // Latency, one command per cycle and bank bursts
  // ------------------------------------------------------------------------

  function automatic int burst_check(read_c reads[$], int limit, string what);
    int worst = 0;
    foreach (reads[i]) begin
      if (reads[i].first_edge < 0)
        continue;
      if (reads[i].latency() > worst)
        worst = reads[i].latency();
      if (reads[i].latency() > limit)
        error($sformatf("%s: read %0d took %0d cycles from descriptor to command, limit %0d",
                        what, reads[i].id, reads[i].latency(), limit));
    end
    return worst;
  endfunction

  task automatic test_latency();
    read_c       reads[$];
    read_c       single;
    read_c       first;
    completion_c item;
    int          worst;
    int          latency;

    power_up();

    // uncontended round trip
    single = new_read(2, 3, 8'h15, 8'h40, 2);
    send_read(single);
    wait_command(single, 1, 100);
    $display("FIGURE round_trip_cycles %0d", single.latency() - FIXED_STAGES);
    if (single.latency() > DESC_TO_CMD)
      error($sformatf("uncontended descriptor to command took %0d cycles, limit %0d", single.latency(), DESC_TO_CMD));
    if (single.latency() - FIXED_STAGES > ROUND_TRIP_MAX)
      error("uncontended round trip over 11 cycles");
    drain(400);

    // one command per cycle from one partition, lookups to eight owners
    reads.delete();
    for (int d = 0; d < 8; d++) begin
      reads.push_back(new_read(5, d, 8'h80 + 8'h11 * d, 8'h20, d % 7));
      send_read(reads[d]);
    end
    drain(400);
    worst = burst_check(reads, DESC_TO_CMD, "partition burst");
    for (int d = 1; d < 8; d++)
      if (reads[d].first_edge != reads[d - 1].first_edge + 1)
        error($sformatf("partition burst: command %0d at edge %0d, previous at %0d",
                        d, reads[d].first_edge, reads[d - 1].first_edge));
    $display("FIGURE partition_burst_cycles %0d", int'(reads[7].first_edge - reads[0].first_edge) + 1);

    // same-row lookups, one grant per cycle
    reads.delete();
    for (int i = 0; i < 16; i++) begin
      reads.push_back(new_read(i % 8, i / 8, 8'h2a, 8'h70, i % 7));
      send_read(reads[i]);
    end
    drain(400);
    worst = burst_check(reads, DESC_TO_CMD, "same-row lookup burst");
    $display("FIGURE same_row_burst_cycles %0d", worst);

    // distinct-row lookups to one bank
    reads.delete();
    for (int i = 0; i < 16; i++) begin
      reads.push_back(new_read(i % 8, 2 + i / 8, 8'h3b, i << 4, i % 7));
      send_read(reads[i]);
    end
    drain(400);
    worst = burst_check(reads, DESC_TO_CMD, "distinct-row lookup burst");
    $display("FIGURE distinct_row_burst_cycles %0d", worst);

    // One update of channel 0 and one lookup of another channel to the same
    // row, with the lookup moved a cycle further on in each round.
    worst = 0;
    for (int delay = 0; delay < 20; delay++) begin
      first = new_read(0, delay % 8, 8'h44 + 8'(delay / 16), (delay % 16) << 4, 3);
      send_read(first);
      wait_command(first, 1, 100);
      item = sequencer[0].queue[sequencer[0].queue.size() - 1];
      while (!item.done && $realtime < watchdog_ns)
        @(posedge core_clk);
      wait_cycles(delay);
      reads.delete();
      reads.push_back(new_read(1 + delay % 7, delay / 7, 8'h44 + 8'(delay / 16), ((delay % 16) << 4) | 4'h3,
                               (delay + 1) % 7));
      send_read(reads[0]);
      drain(400);
      latency = burst_check(reads, DESC_TO_CMD_HAZ, $sformatf("same-row hazard, lookup %0d cycles after the completion", delay));
      $display("same-row hazard: lookup %2d cycles after the completion, descriptor to command %0d cycles", delay, latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE round_trip_hazard_cycles %0d", worst - FIXED_STAGES);
    if (worst - FIXED_STAGES > ROUND_TRIP_MAX)
      error($sformatf("round trip at a same-row hazard %0d cycles, limit %0d", worst - FIXED_STAGES, ROUND_TRIP_MAX));

    // Distinct-row updates to every bank at once, eight rows a bank, then
    // every row read back.
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 128; i++)
        send_read(new_read((i + i / 16) % 8, (i / 8) % 8, 'h50 + i % 16, ((i / 16) << 4) | (round * 9),
                           (i + round) % 7));
      drain(1200);
      wait_cycles(80);
    end

    // Every bank in turn takes sixteen distinct-row updates from eight
    // channels at once, while a second round of lookups to the same rows
    // arrives behind them, so updates queue at the owner's receive buffer.
    for (int bank = 0; bank < 16; bank++) begin
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 16; i++)
          send_read(new_read(i % 8, 2 * round + i / 8, (i << 4) | bank, 8'h60 | 8'(bank % 2), (i + round) % 7));
        wait_cycles(36);
      end
      drain(800);
    end

    // Every bank in turn takes one row from sixteen dies with identical bins,
    // so updates to the row meet in flight and any order gives one result.
    for (int bank = 0; bank < 16; bank++)
      same_row_rounds(bank);

    uncontended_rounds();
    burst_with_update();
    late_and_early_answers();
    idle_bank_stream();
    write_back_priority();
  endtask

  task automatic wait_ended(read_c reads[$], int limit);
    bit all_ended;
    for (int i = 0; i < limit; i++) begin
      all_ended = 1;
      foreach (reads[k])
        if (!reads[k].ended)
          all_ended = 0;
      if (all_ended)
        return;
      @(posedge core_clk);
    end
    error($sformatf("reads not ended within %0d cycles", limit));
  endtask

  // Every bank takes eight uncontended lookups in a row, one a round from
  // a different channel. Completions are held until the last round, so no
  // update reaches a bank between its lookups. Each read must meet the
  // uncontended latency.
  task automatic uncontended_rounds();
    read_c reads[$];
    read_c round_reads[$];
    int    owner;

    for (int bank = 0; bank < 2; bank++) begin
      reads.delete();
      for (int round = 0; round < 8; round++) begin
        round_reads.delete();
        for (int n = 0; n < 8; n++) begin
          owner = (n + round) % 8;
          round_reads.push_back(new_read(n, round, {4'(round), 1'(bank), 3'(owner)}, 8'hb1, owner % 7));
          round_reads[n].hold = 1;
          send_read(round_reads[n]);
        end
        foreach (round_reads[n])
          wait_command(round_reads[n], 1, 100);
        void'(burst_check(round_reads, DESC_TO_CMD, $sformatf("uncontended lookups to bank %0d, round %0d", bank, round)));
        foreach (round_reads[n])
          reads.push_back(round_reads[n]);
      end
      foreach (reads[i])
        reads[i].hold = 0;
      drain(800);
    end
  endtask

  // Seven reads to one partition at one descriptor per cycle, while the
  // completion of an earlier read on the eighth die is released a cycle
  // later in each round. Its update takes two beats of the partition's
  // request port, so the lookups behind it, and their commands, lose two
  // cycles and no more.
  task automatic burst_with_update();
    read_c early;
    read_c reads[$];
    int    span;
    int    widest = 0;
    int    met = 0;

    for (int offset = 2; offset < 14; offset++) begin
      early = new_read(3, 7, {4'(offset), 4'h7}, 8'h2c, offset % 7);
      early.hold = 1;
      send_read(early);
      wait_command(early, 1, 100);
      wait_cycles(40);

      early.hold = 0;
      wait_cycles(offset);
      reads.delete();
      for (int d = 0; d < 7; d++) begin
        reads.push_back(new_read(3, d, {4'(offset), 1'(d % 2), 3'(d)}, 8'h2d, d));
        send_read(reads[d]);
      end
      reads.push_back(early);
      wait_ended(reads, 400);

      for (int d = 1; d < 7; d++)
        if (reads[d].first_edge <= reads[d - 1].first_edge)
          error($sformatf("burst with an update, round %0d: read %0d was issued before the older read %0d",
                          offset, reads[d].id, reads[d - 1].id));
      span = int'(reads[6].first_edge - reads[0].first_edge);
      if (span > 6)
        met++;
      if (span > widest)
        widest = span;
      if (span > 8)
        error($sformatf("burst with an update, round %0d: seven commands took %0d cycles, limit 9 with one update",
                        offset, span + 1));
    end
    $display("burst with an update: seven commands in %0d cycles at most, %0d rounds met the update", widest + 1, met);
    if (met == 0)
      error("burst with an update: no update met the burst");
    drain(400);
  endtask

  // An update to bank 1 of partition 0 and a lookup of its row, then one or
  // two reads later a lookup of bank 0, with the update a cycle further on
  // in each round. The bank 1 lookup can meet the unfinished update and
  // answer in the cycle in which bank 0 would answer its own lookup, and
  // both answers must arrive.
  task automatic late_and_early_answers();
    read_c       first;
    read_c       late;
    read_c       early;
    completion_c item;
    int          delay;
    int          gap;
    int          met = 0;

    for (int round = 0; round < 16; round++) begin
      delay = round % 8;
      gap = 1 + round / 8;
      first = new_read(1, round % 8, {4'(round), 1'b1, 3'd0}, 8'h3a, 2);
      send_read(first);
      wait_command(first, 1, 100);
      item = sequencer[1].queue[sequencer[1].queue.size() - 1];
      while (!item.done && $realtime < watchdog_ns)
        @(posedge core_clk);
      wait_cycles(delay);

      late = new_read(2, round % 8, {4'(round), 1'b1, 3'd0}, 8'h3b, 4);
      send_read(late);
      for (int g = 0; g < gap; g++)
        send_read(new_read(3, (round + g) % 8, {4'(round), 1'(g), 3'd5}, 8'h3c, g));
      early = new_read(4, round % 8, {4'(round), 1'b0, 3'd0}, 8'h3d, 5);
      send_read(early);
      wait_command(late, 1, 100);
      wait_command(early, 1, 100);
      if (late.commands != 0 && late.latency() > DESC_TO_CMD_HAZ)
        error($sformatf("late and early answers, round %0d: the same-row lookup took %0d cycles from descriptor to command, limit %0d",
                        round, late.latency(), DESC_TO_CMD_HAZ));
      if (late.commands != 0 && late.latency() > DESC_TO_CMD)
        met++;
    end
    $display("late and early answers: %0d of 16 rounds met the unfinished update", met);
    if (met == 0)
      error("late and early answers: no lookup met the unfinished update");
    drain(800);
  endtask

  // Two updates reach bank 1 of partition 1 together, and lookups of other
  // rows follow them, a cycle later in each round, so the updates wait for
  // their write-backs when the traffic stops. After an idle time ten
  // lookups of fresh rows reach the bank on consecutive cycles. Nothing is
  // left to write back by then, so each must meet the uncontended latency.
  task automatic idle_bank_stream();
    read_c updates[$];
    read_c lookups[$];
    read_c stream[$];
    read_c all_reads[$];

    for (int round = 0; round < 8; round++) begin
      updates.delete();
      lookups.delete();
      stream.delete();
      for (int c = 0; c < 2; c++) begin
        updates.push_back(new_read(2 + c, round, {4'(round), 1'b1, 3'd1}, {4'(c), 4'h1}, c));
        updates[c].hold = 1;
        send_read(updates[c]);
      end
      foreach (updates[c])
        wait_command(updates[c], 1, 100);
      wait_cycles(40);

      foreach (updates[c])
        updates[c].hold = 0;
      wait_cycles(8 + round);
      for (int d = 0; d < 6; d++) begin
        lookups.push_back(new_read(4, d, {4'(round), 1'b1, 3'd1}, {4'(2 + d), 4'h1}, d));
        lookups[d].hold = 1;
        send_read(lookups[d]);
      end
      wait_cycles(60);

      for (int i = 0; i < 10; i++) begin
        stream.push_back(new_read(5 + i / 8, i % 8, {4'(8 + round), 1'b1, 3'd1}, {4'(i), 4'h1}, i % 7));
        stream[i].hold = 1;
        send_read(stream[i]);
      end
      foreach (stream[i])
        wait_command(stream[i], 1, 100);
      void'(burst_check(stream, DESC_TO_CMD, $sformatf("lookups to an idle bank, round %0d", round)));

      all_reads = updates;
      foreach (lookups[i])
        all_reads.push_back(lookups[i]);
      foreach (stream[i])
        all_reads.push_back(stream[i]);
      foreach (all_reads[i])
        all_reads[i].hold = 0;
      wait_ended(all_reads, 600);
    end
    drain(800);
  endtask

  // In each bank in turn, one update meets a stream of lookups of other
  // rows of the bank, one a cycle from seven channels, with the update
  // released at four points around the stream. Sorted by edge, the
  // stream's commands follow the bank's grants. The update leaves a gap of
  // two cycles, since its first beat grants nothing and its last beat is
  // granted. Its entry is ready four cycles after its grant, and every
  // lookup reads the estimate SRAM, so after eight cycles of waiting it
  // holds back one grant: the eleventh lookup after the update is followed
  // by a gap of one cycle. An update granted one to four cycles before the
  // stream leaves that gap alone, after the eighth to eleventh lookup.
  localparam int PRIORITY_STREAM = 28;
  localparam int PRIORITY_LEADS [4] = '{-18, -11, -4, 3};

  task automatic write_back_priority();
    read_c  update;
    read_c  stream[$];
    read_c  all_reads[$];
    longint edges[$];
    int     owner;
    int     bank;
    int     lead;
    int     update_gap;
    int     stall_gap;
    int     step;
    int     met;
    int     total_met = 0;
    int     ahead = 0;
    string  what;

    for (int target = 0; target < 16; target++) begin
      owner = target % 8;
      bank = target / 8;
      met = 0;
      foreach (PRIORITY_LEADS[round]) begin
        lead = PRIORITY_LEADS[round];
        what = $sformatf("write-back priority, partition %0d bank %0d, update released at %0d", owner, bank, lead);
        update = new_read(0, round, {4'd15, 1'(bank), 3'(owner)}, {4'(target), 4'h9}, round);
        update.hold = 1;
        send_read(update);
        wait_command(update, 1, 100);
        wait_cycles(40);

        // the update released lead cycles after the stream starts
        stream.delete();
        for (int i = 0; i < PRIORITY_STREAM; i++)
          stream.push_back(new_read(1 + i % 7, i / 7, {4'(i % 15), 1'(bank), 3'(owner)},
                                    {4'(4 * round + i / 15), 4'h9}, i % 7));
        if (lead < 0) begin
          update.hold = 0;
          wait_cycles(-lead);
        end
        foreach (stream[i]) begin
          stream[i].hold = 1;
          send_read(stream[i]);
        end
        if (lead >= 0) begin
          wait_cycles(lead);
          update.hold = 0;
        end
        foreach (stream[i])
          wait_command(stream[i], 1, 200);

        // gaps between the stream's commands in edge order
        edges.delete();
        foreach (stream[i])
          edges.push_back(stream[i].first_edge);
        edges.sort();
        update_gap = -1;
        stall_gap = -1;
        for (int i = 1; i < edges.size(); i++) begin
          step = int'(edges[i] - edges[i - 1]);
          if (step == 3 && update_gap < 0 && stall_gap < 0)
            update_gap = i;
          else if (step == 2 && stall_gap < 0)
            stall_gap = i;
          else if (step != 1)
            error($sformatf("%s: commands %0d and %0d of the stream %0d edges apart", what, i - 1, i, step));
        end
        if (board.verbose != 0)
          $display("%s: update before command %0d, grant held back before command %0d", what, update_gap, stall_gap);

        if (update_gap >= 0 && update_gap + 11 < edges.size()) begin
          met++;
          if (stall_gap != update_gap + 11)
            error($sformatf("%s: update before command %0d, so a grant is held back before command %0d, seen before %0d",
                            what, update_gap, update_gap + 11, stall_gap));
        end else if (update_gap >= 0 && stall_gap >= 0)
          error($sformatf("%s: update before command %0d, too late for the grant held back before command %0d",
                          what, update_gap, stall_gap));
        else if (update_gap < 0 && stall_gap >= 0) begin
          ahead++;
          if (stall_gap < 8 || stall_gap > 11)
            error($sformatf("%s: update before the stream, grant held back before command %0d, expected 8 to 11",
                            what, stall_gap));
        end

        all_reads = stream;
        all_reads.push_back(update);
        foreach (all_reads[i])
          all_reads[i].hold = 0;
        wait_ended(all_reads, 600);
      end
      if (met == 0)
        error($sformatf("write-back priority, partition %0d bank %0d: no update met enough of the stream to hold back a grant",
                        owner, bank));
      total_met += met;
    end
    $display("write-back priority: %0d of 64 rounds held back a grant inside the stream, %0d before it", total_met, ahead);
    drain(800);
  endtask

  // Each round reads the row at a new level with its completions held, so
  // that its lookups meet the updates of the round before. Only the offset
  // of that earlier level can differ between those lookups, and each must
  // equal the row after some number of the earlier updates.
  task automatic same_row_rounds(int bank);
    read_c        reads[$];
    read_c        previous[$];
    logic [191:0] pattern;
    row_state_t   state;
    row_state_t   steps[$];
    int           level;
    int           applied;
    bit           found;
    bit           ok;

    state = board.row_of({4'hd, 4'(bank), 4'h7}).last();
    steps.delete();
    steps.push_back(state);
    for (int round = 0; round < 4; round++) begin
      level = (bank + round) % 7;
      pattern = valley_bins((round % 2 == 0) ? 2 + bank % 4 : 13 - bank % 4, 7 + 3 * round, round);
      reads.delete();
      for (int i = 0; i < 16; i++) begin
        reads.push_back(new_read(i % 8, 4 + i / 8, 8'hd0 | 8'(bank), 8'h70, level));
        reads[i].fixed_bins = 1;
        reads[i].bin_counts = pattern;
        reads[i].hold = 1;
        send_read(reads[i]);
      end
      foreach (reads[i])
        wait_command(reads[i], 1, 200);

      // lookups against the updates of the previous round
      foreach (reads[i]) begin
        found = 0;
        foreach (steps[k])
          if (reads[i].estimate == steps[k].offsets)
            found = 1;
        if (!found)
          error($sformatf("bank %0d round %0d: lookup %0d returned %h, not the row after any number of updates",
                          bank, round, i, reads[i].estimate));
      end
      foreach (previous[i])
        while (previous[i].commands != 0 && !previous[i].ended && $realtime < watchdog_ns)
          @(posedge core_clk);
      wait_cycles(40);

      // the row after this round's updates, in any order
      state = steps[steps.size() - 1];
      ok = 1;
      foreach (reads[i])
        if (reads[i].estimate[8*level +: 8] != reads[0].estimate[8*level +: 8])
          ok = 0;
      if (!ok)
        error($sformatf("bank %0d round %0d: lookups disagree at level %0d", bank, round, level));
      applied = offset_of(reads[0].estimate, level);
      steps.delete();
      steps.push_back(state);
      for (int i = 0; i < 16; i++) begin
        state = apply_update(state, level, applied, saturate_bins(pattern));
        steps.push_back(state);
      end
      foreach (reads[i])
        reads[i].hold = 0;
      previous = reads;
    end
    foreach (previous[i])
      while (!previous[i].ended && $realtime < watchdog_ns)
        @(posedge core_clk);
    wait_cycles(40);

    // final read back
    reads.delete();
    reads.push_back(new_read(bank % 8, 6, 8'hd0 | 8'(bank), 8'h70, 0));
    send_read(reads[0]);
    drain(400);
    if (reads[0].estimate != state.offsets)
      error($sformatf("bank %0d: row after four rounds of same-row updates reads %h, expected %h",
                      bank, reads[0].estimate, state.offsets));
  endtask

  // ------------------------------------------------------------------------
  // Retries, configuration and malformed words
  // ------------------------------------------------------------------------

  // The first read drives the row's level 3 towards the end of the range,
  // and the retries of the second read then pass it.
  task automatic saturated_retries(logic [7:0] delta, int valley, int sb);
    read_c reads[2];
    int    estimate;
    int    limit;

    send(step_word(0, {7{delta}}));
    send(step_word(1, {7{delta}}));
    send(count_word(2));
    foreach (reads[i]) begin
      reads[i] = new_read(2, 5, sb, 8'h3c, 3, 99);
      reads[i].fixed_bins = 1;
      reads[i].bin_counts = valley_bins(valley, 40, 3);
      send_read(reads[i]);
      drain(600);
      wait_cycles(70);
      if (reads[i].commands != 3)
        error($sformatf("read with deltas %h got %0d commands, expected 3", delta, reads[i].commands));
    end

    estimate = offset_of(reads[1].estimate, 3);
    limit = delta[7] ? -128 : 127;
    if ((delta[7] && estimate >= 0) || (!delta[7] && estimate <= 0))
      error($sformatf("level 3 estimate %0d leaves deltas %h short of saturation", estimate, delta));
    else if (offset_of(reads[1].applied, 3) != limit)
      error($sformatf("last retry applied %0d at level 3 with estimate %0d and deltas %h, expected %0d",
                      offset_of(reads[1].applied, 3), estimate, delta, limit));
  endtask

  // Channel 2 fills its queue with eight reads on their first command,
  // their completions held, and eight younger reads of the same dies. One
  // more read then waits for an entry, and a step 0 write follows it. A
  // second copy of the write can leave the distributor only after the
  // partition has accepted the first, so a read of channel 5 behind it
  // marks that point. The held reads then fail and retry at step 1, all
  // formed after the write was accepted.
  task automatic table_write_behind_full_queue();
    logic [55:0] old_deltas = {7{8'h05}};
    logic [55:0] new_deltas = {7{8'hf6}};
    read_c       held[$];
    read_c       waiting[$];
    read_c       extra;
    read_c       marker;
    int          version;
    int          renewed = 0;

    send(step_word(0, old_deltas));
    send(count_word(16));
    for (int d = 0; d < 8; d++) begin
      held.push_back(new_read(2, d, {4'(d), 1'b0, 3'(d)}, 8'h6e, d % 7, 1));
      held[d].hold = 1;
      send_read(held[d]);
    end
    foreach (held[d])
      wait_command(held[d], 1, 200);
    for (int i = 0; i < QUEUE_DEPTH - 8; i++) begin
      waiting.push_back(new_read(2, i % 8, {4'(i), 1'b1, 3'(i % 8)}, 8'h6f, i % 7));
      send_read(waiting[i]);
    end
    extra = new_read(2, 0, 8'hf7, 8'h6f, 3);
    send_read(extra);
    wait_cycles(30);

    version = board.versions.size();
    send(step_word(0, new_deltas));
    send(step_word(0, new_deltas));
    marker = new_read(5, 4, 8'hf8, 8'h6f, 1);
    send_read(marker);
    wait_command(marker, 1, 100);
    board.table_accepted(2, version);

    foreach (held[d])
      held[d].hold = 0;
    drain(3000);
    foreach (held[d])
      if (held[d].commands == 2 && held[d].applied == retry_offsets(held[d].estimate, new_deltas))
        renewed++;
    $display("table write behind a full queue: %0d of 8 retries used the new deltas", renewed);
    if (renewed != 8)
      error($sformatf("table write behind a full queue: %0d of 8 retries, each formed after the write was accepted, used it",
                      renewed));
  endtask

  task automatic test_retry();
    read_c reads[$];
    read_c warm;
    read_c last_step;
    read_c middle;
    read_c on_last;

    power_up();

    // a row with a settled estimate, then retries from it
    for (int i = 0; i < 3; i++) begin
      warm = new_read(1, 2, 8'h91, 8'h5c, 4);
      send_read(warm);
      drain(400);
    end
    configure(16, 127);
    last_step = new_read(1, 2, 8'h91, 8'h5c, 4, 99);
    middle = new_read(1, 3, 8'h92, 8'h11, 0, 5);
    on_last = new_read(6, 7, 8'h13, 8'hf0, 6, 16);
    send_read(last_step);
    send_read(middle);
    send_read(on_last);
    drain(3000);
    if (last_step.commands != 17)
      error($sformatf("read failing every step got %0d commands, expected 17", last_step.commands));
    if (middle.commands != 6)
      error($sformatf("read passing at step 5 got %0d commands, expected 6", middle.commands));
    if (on_last.commands != 17)
      error($sformatf("read passing at step 16 got %0d commands, expected 17", on_last.commands));

    // offsets saturated at both ends of the range
    saturated_retries(8'h7f, 15, 'hc4);
    saturated_retries(8'h80, 0, 'hc5);

    // table writes and malformed words among reads, with back-pressure
    configure(3, 30);
    traffic_misc_pct = 12;
    traffic_fail_pct = 60;
    for (int n = 0; n < 8; n++) begin
      sequencer[n].ready_pct = (n % 2 == 0) ? 60 : 100;
      sequencer[n].gap_pct = (n % 4 == 1) ? 30 : 0;
    end
    desc_gap_pct = 20;
    start_traffic();
    wait_cycles(700);
    send(count_word(5));
    wait_cycles(700);
    stop_traffic();
    drain(4000);
    for (int n = 0; n < 8; n++) begin
      sequencer[n].ready_pct = 100;
      sequencer[n].gap_pct = 0;
    end
    desc_gap_pct = 0;
    if (board.malformed == 0)
      error("no malformed word was sent");

    // A core reset clears the step count and every delta. Every step is
    // written just before it, so each partition still holds a step write.
    for (int s = 0; s < 16; s++)
      send(step_word(s, pattern_deltas(s + 5, 60)));
    wait_cycles(40);
    core_reset(core_reset_min());
    wait_sweep();
    reads.delete();
    for (int n = 0; n < 8; n++) begin
      reads.push_back(new_read(n, 1, 'h5a, 'h27 + n, 2, 99));
      send_read(reads[n]);
    end
    drain(400);
    foreach (reads[n])
      if (reads[n].commands != 1)
        error($sformatf("channel %0d: read failing after a core reset got %0d commands, the step count should be 0",
                        n, reads[n].commands));
    send(count_word(16));
    reads.delete();
    for (int n = 0; n < 8; n++) begin
      reads.push_back(new_read(n, 6, 'h5b + n, 'h27, n % 7, 99));
      send_read(reads[n]);
    end
    drain(2000);
    foreach (reads[n])
      if (reads[n].commands != 17)
        error($sformatf("channel %0d: read failing every step got %0d commands, expected 17", n, reads[n].commands));

    table_write_behind_full_queue();
  endtask

  // ------------------------------------------------------------------------
  // Oldest first
  // ------------------------------------------------------------------------

  // Each partition's queue holds QUEUE_DEPTH reads. All but one wait on
  // seven dies whose completions are held, and the last, for the eighth
  // die, must still be taken and issued at the uncontended latency.
  task automatic queue_capacity();
    read_c held[$];
    read_c last[$];
    int    owner;

    for (int i = 0; i < QUEUE_DEPTH - 1; i++)
      for (int n = 0; n < 8; n++) begin
        held.push_back(new_read(n, i % 7, {4'(i), 1'(n % 2), 3'((n + i) % 8)}, 8'h5e, i % 7));
        held[held.size() - 1].hold = 1;
        send_read(held[held.size() - 1]);
      end
    for (int i = 0; i < 7 * 8; i++)
      wait_command(held[i], 1, 300);
    wait_cycles(20);

    for (int n = 0; n < 8; n++) begin
      owner = (n + 3) % 8;
      last.push_back(new_read(n, 7, {4'hf, 1'b1, 3'(owner)}, 8'h5e, owner % 7));
      send_read(last[n]);
    end
    foreach (last[n]) begin
      wait_command(last[n], 1, 100);
      if (last[n].commands != 0 && last[n].latency() > DESC_TO_CMD)
        error($sformatf("channel %0d with %0d reads queued: the last read took %0d cycles from descriptor to command, limit %0d",
                        n, QUEUE_DEPTH, last[n].latency(), DESC_TO_CMD));
    end
    foreach (held[i])
      held[i].hold = 0;
    drain(2000);
  endtask

  // Channel 0 keeps eight reads between their first command and their
  // retry while eight more reads are taken. In the second round the
  // retrying reads are the later eight of sixteen.
  task automatic retries_across_allocation();
    read_c first[$];
    read_c retrying[$];
    read_c later[$];

    for (int round = 0; round < 2; round++) begin
      first.delete();
      retrying.delete();
      later.delete();
      for (int d = 0; d < 8; d++) begin
        first.push_back(new_read(0, d, 8'hc0 + 8'(16 * round + d), 8'h18, d % 7, (round == 0) ? 1 : 0));
        first[d].hold = 1;
        send_read(first[d]);
      end
      foreach (first[d])
        wait_command(first[d], 1, 200);

      if (round == 0)
        retrying = first;
      else begin
        for (int d = 0; d < 8; d++) begin
          retrying.push_back(new_read(0, d, 8'hc8 + 8'(16 * round + d), 8'h18, (d + 3) % 7, 1));
          retrying[d].hold = 1;
          send_read(retrying[d]);
        end
        wait_cycles(30);
        foreach (first[d])
          first[d].hold = 0;
        foreach (retrying[d])
          wait_command(retrying[d], 1, 300);
      end

      for (int d = 0; d < 8; d++) begin
        later.push_back(new_read(0, d, 8'he0 + 8'(16 * round + d), 8'h18, (d + 5) % 7));
        send_read(later[d]);
      end
      wait_cycles(40);
      foreach (retrying[d])
        retrying[d].hold = 0;
      drain(1500);
      foreach (retrying[d])
        if (retrying[d].commands != 2 || later[d].commands != 1)
          error($sformatf("round %0d die %0d: retrying read got %0d commands and the later read %0d, expected 2 and 1",
                          round, d, retrying[d].commands, later[d].commands));
        else if (later[d].first_edge < retrying[d].command_edges[1])
          error($sformatf("round %0d die %0d: a later read was issued before the retry of the older one", round, d));
    end
  endtask

  // Read A of channel 3 die 3 looks up a row whose update from channel 0
  // is still in flight, a cycle later in each round, so that its estimate
  // can arrive late. Read B of the same die follows in the next descriptor
  // with a row of an idle owner, and must still wait until A has ended.
  task automatic younger_behind_late_estimate();
    read_c       update;
    read_c       older;
    read_c       younger;
    completion_c item;
    int          gap;
    int          late = 0;

    for (int delay = 0; delay < 12; delay++) begin
      update = new_read(0, delay % 8, {4'(delay), 1'b0, 3'd5}, 8'h47, 2);
      send_read(update);
      wait_command(update, 1, 100);
      item = sequencer[0].queue[sequencer[0].queue.size() - 1];
      while (!item.done && $realtime < watchdog_ns)
        @(posedge core_clk);
      wait_cycles(delay);

      older = new_read(3, 3, {4'(delay), 1'b0, 3'd5}, 8'h4b, 4);
      younger = new_read(3, 3, {4'(delay), 1'b1, 3'd1}, 8'h4b, 6);
      send_read(older);
      send_read(younger);
      drain(400);
      if (older.commands != 1 || younger.commands != 1) begin
        error($sformatf("younger read behind a late estimate, round %0d: reads got %0d and %0d commands, expected 1 each",
                        delay, older.commands, younger.commands));
        continue;
      end
      if (younger.first_edge <= older.first_edge)
        error($sformatf("younger read behind a late estimate, round %0d: read %0d was issued before the older read %0d",
                        delay, younger.id, older.id));

      // A's estimate came after B's would have, uncontended
      gap = int'(younger.desc_edge - older.desc_edge);
      if (older.latency() > DESC_TO_CMD + gap)
        late++;
    end
    $display("younger read behind a late estimate: %0d of 12 rounds gave the older read its estimate after the younger read's", late);
    if (late == 0)
      error("younger read behind a late estimate: no round delayed the older read's estimate past the younger read's");
  endtask

  // Sixty-four reads from all channels at one descriptor per cycle, each
  // row read twice by its own channel. With a second partition, channel 1
  // takes every other descriptor and sends every second one of its own
  // there, so that both partitions answer channel 1 while the first also
  // answers the others.
  task automatic bank_stream(int owner, int bank, int second);
    int part;
    int channel;
    int count [8] = '{default: 0};
    int high;
    for (int i = 0; i < 64; i++) begin
      if (second < 0) begin
        channel = i % 8;
        part = owner;
      end else begin
        channel = (i % 2 == 0) ? 1 : 2 + (i / 2) % 6;
        part = (i % 4 == 0) ? second : owner;
      end
      high = channel + 8 * (count[channel] % 2);
      send_read(new_read(channel, count[channel] % 8, {4'(high), 1'(bank), 3'(part)},
                         {4'((count[channel] / 2) % 2), 4'(i % 16)}, (i + count[channel]) % 7));
      count[channel]++;
    end
    drain(3000);
  endtask

  // Partition 0 answers seven channels on consecutive cycles. Channel 1 also
  // waits for an answer from partition 4 that an update to the same row
  // holds back by two or three cycles, so it meets the answer of partition 0
  // to channel 1. The response network passes one of them, and the answers
  // of partition 0 behind the other back up into its transmit port.
  task automatic response_backlog();
    read_c       update;
    read_c       prime;
    read_c       hazard;
    read_c       reads[$];
    completion_c item;
    int          channels [7];
    int          delay;
    int          slot;
    int          sb;
    int          worst = 0;

    for (int round = 0; round < 12; round++) begin
      delay = round % 3;
      slot = 2 + (round / 3) % 2;
      sb = {4'(round), 1'b0, 3'd4};

      // the last answer to channel 1 comes from partition 0, so the
      // round-robin arbiter of channel 1 then prefers partition 4
      update = new_read(6, 0, sb, 8'h40, 2);
      prime = new_read(1, 2, {4'(round), 1'b1, 3'd0}, 8'h7f, 4);
      send_read(update);
      send_read(prime);
      wait_command(update, 1, 100);
      item = sequencer[6].queue[sequencer[6].queue.size() - 1];
      while (!item.done && $realtime < watchdog_ns)
        @(posedge core_clk);
      wait_cycles(delay);

      hazard = new_read(1, 0, sb, 8'h43, 5);
      send_read(hazard);
      channels = '{2, 3, 4, 5, 7, 0, 6};
      for (int i = 6; i >= slot; i--)
        channels[i] = channels[i - 1];
      channels[slot - 1] = 1;
      reads.delete();
      foreach (channels[i]) begin
        reads.push_back(new_read(channels[i], 1, {4'd0, 1'(i % 2), 3'd0}, {4'(8 + i), 4'h5}, (i + round) % 7));
        send_read(reads[i]);
      end
      drain(600);

      reads.push_back(hazard);
      foreach (reads[i]) begin
        if (reads[i].commands != 1)
          error($sformatf("response backlog round %0d: read %0d got %0d commands, expected 1",
                          round, reads[i].id, reads[i].commands));
        else if (reads[i].latency() > worst)
          worst = reads[i].latency();
      end
    end
    $display("FIGURE response_backlog_cycles %0d", worst);
  endtask

  task automatic test_order();
    read_c       reads[$];
    read_c       older;
    int          dies [6] = '{6, 3, 7, 2, 5, 4};
    longint      retry_edge;

    power_up();
    configure(2, 20);
    drain(200);

    // Queued reads leave in descriptor order once the sequencer takes them.
    // The command register, its skid and the pick register hold the first
    // three reads before the others are ready.
    sequencer[3].stop_ready = 1;
    reads.push_back(new_read(3, 0, 'h01, 'h00, 0));
    reads.push_back(new_read(3, 1, 'h02, 'h00, 1));
    foreach (dies[i])
      reads.push_back(new_read(3, dies[i], 8'h10 + i, 8'h30, i % 7));
    foreach (reads[i])
      send_read(reads[i]);
    wait_cycles(150);
    sequencer[3].stop_ready = 0;
    drain(600);
    for (int i = 1; i < reads.size(); i++)
      if (reads[i].first_edge <= reads[i - 1].first_edge)
        error($sformatf("read %0d was issued before the older read %0d", reads[i].id, reads[i - 1].id));

    // a retry keeps its age against younger reads
    reads.delete();
    older = new_read(4, 2, 8'h21, 8'h40, 5, 1);
    older.hold = 1;
    send_read(older);
    wait_command(older, 1, 100);
    sequencer[4].stop_ready = 1;
    reads.push_back(new_read(4, 0, 'h22, 'h40, 1));
    reads.push_back(new_read(4, 1, 'h23, 'h40, 2));
    reads.push_back(new_read(4, 3, 'h24, 'h40, 3));
    for (int d = 4; d < 8; d++)
      reads.push_back(new_read(4, d, 'h20 + d, 'h50, d % 7));
    foreach (reads[i])
      send_read(reads[i]);
    wait_cycles(60);
    older.hold = 0;
    wait_cycles(100);
    sequencer[4].stop_ready = 0;
    drain(600);
    if (older.commands != 2)
      error($sformatf("held read got %0d commands, expected 2", older.commands));
    else begin
      retry_edge = older.command_edges[1];
      for (int i = 3; i < reads.size(); i++)
        if (reads[i].first_edge < retry_edge)
          error($sformatf("younger read %0d was issued before the retry of read %0d", reads[i].id, older.id));
    end
    for (int i = 4; i < reads.size(); i++)
      if (reads[i].first_edge <= reads[i - 1].first_edge)
        error($sformatf("read %0d was issued before the older read %0d", reads[i].id, reads[i - 1].id));

    retries_across_allocation();
    younger_behind_late_estimate();

    // every bank crowded by all channels at one read per cycle, then with
    // a quarter of the reads sent to a second partition
    for (int bank = 0; bank < 16; bank++)
      bank_stream(bank % 8, bank / 8, -1);
    for (int part = 0; part < 8; part++)
      bank_stream(part, 0, (part + 4) % 8);

    response_backlog();

    // random back-pressure on every channel
    for (int n = 0; n < 8; n++) begin
      sequencer[n].ready_pct = 35 + 8 * n;
      sequencer[n].gap_pct = 25;
    end
    start_traffic();
    wait_cycles(800);
    stop_traffic();
    drain(4000);
    for (int n = 0; n < 8; n++) begin
      sequencer[n].ready_pct = 100;
      sequencer[n].gap_pct = 0;
    end

    queue_capacity();
  endtask

  // ------------------------------------------------------------------------
  // Two levels alternating on one row
  // ------------------------------------------------------------------------

  function automatic logic [191:0] valley_bins(int valley, int slope, int floor_count);
    logic [191:0] bin_counts;
    int           value;
    for (int i = 0; i < 16; i++) begin
      value = (i > valley ? i - valley : valley - i) * slope + floor_count;
      bin_counts[12*i +: 12] = 12'(value > 4095 ? 4095 : value);
    end
    return bin_counts;
  endfunction

  // Three channels update a fresh row at once with equal counts, so their
  // updates meet at the bank in any order. Only the counts of all three
  // lift the confidence over 128, which the blend of a fourth update shows.
  task automatic same_row_burst(int bank);
    read_c        reads[$];
    read_c        probe;
    read_c        last;
    logic [191:0] flat;
    logic [191:0] far;
    row_state_t   state;
    int           applied;

    flat = valley_bins(8, 4095, 0);
    far = valley_bins(15, 4095, 0);
    for (int i = 0; i < 3; i++) begin
      reads.push_back(new_read(i, 7, {4'hb, 4'(bank)}, 8'h90, 1));
      reads[i].fixed_bins = 1;
      reads[i].bin_counts = flat;
      reads[i].hold = 1;
      send_read(reads[i]);
    end
    foreach (reads[i])
      wait_command(reads[i], 1, 200);
    foreach (reads[i])
      reads[i].hold = 0;
    drain(600);
    wait_cycles(40);

    state = board.row_of(reads[0].row).states[0];
    applied = offset_of(reads[0].estimate, 1);
    for (int i = 0; i < 3; i++)
      state = apply_update(state, 1, applied, saturate_bins(flat));
    if (state.conf < 128)
      error($sformatf("bank %0d: burst leaves confidence %0d, the probe needs at least 128", bank, state.conf));

    probe = new_read(3, 7, {4'hb, 4'(bank)}, 8'h90, 1);
    probe.fixed_bins = 1;
    probe.bin_counts = far;
    send_read(probe);
    drain(600);
    wait_cycles(40);
    if (probe.estimate != state.offsets)
      error($sformatf("bank %0d: lookup after a same-row burst returned %h, expected %h",
                      bank, probe.estimate, state.offsets));
    state = apply_update(state, 1, offset_of(probe.estimate, 1), saturate_bins(far));

    last = new_read(4, 7, {4'hb, 4'(bank)}, 8'h90, 2);
    send_read(last);
    drain(600);
    wait_cycles(40);
    if (last.estimate != state.offsets)
      error($sformatf("bank %0d: lookup after the probe update returned %h, expected %h",
                      bank, last.estimate, state.offsets));
  endtask

  task automatic test_estimates();
    read_c       read;
    read_c       reads[$];
    int          file;
    int          lines;
    int          fields;
    int          level;
    int          count [16];
    int          expect_offset [7];
    int          expect_conf;
    logic [55:0] expect_offsets;
    logic [55:0] want;
    string       text;
    row_state_t  state;

    power_up();

    // two levels alternating on one row, valleys at opposite ends
    for (int i = 0; i < 12; i++) begin
      read = new_read(2, 4, 'h66, 'h30, (i % 2 == 0) ? 1 : 5);
      read.fixed_bins = 1;
      read.bin_counts = valley_bins((i % 2 == 0) ? 3 : 12, 9 + 4 * i, i % 3);
      send_read(read);
      drain(400);
      wait_cycles(70);
    end

    for (int bank = 0; bank < 16; bank++)
      same_row_burst(bank);

    // the reference model's sequence, one read at a time
    file = $fopen("tests/cases/estimate_sequence.txt", "r");
    if (file == 0) begin
      error("cannot open tests/cases/estimate_sequence.txt");
      return;
    end
    lines = 0;
    expect_offsets = '0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (text.len() < 10 || text.substr(0, 0) == "#")
        continue;
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       level, count[0], count[1], count[2], count[3], count[4], count[5], count[6], count[7],
                       count[8], count[9], count[10], count[11], count[12], count[13], count[14], count[15],
                       expect_offset[0], expect_offset[1], expect_offset[2], expect_offset[3],
                       expect_offset[4], expect_offset[5], expect_offset[6], expect_conf);
      if (fields != 25) begin
        error($sformatf("estimate_sequence.txt: %0d fields in line \"%s\"", fields, text));
        break;
      end

      // one row in every bank, each read by the channel of the same number
      reads.delete();
      for (int bank = 0; bank < 16; bank++) begin
        reads.push_back(new_read(bank % 8, 4 + bank / 8, 'ha0 + bank, 'h50, level));
        reads[bank].fixed_bins = 1;
        for (int i = 0; i < 16; i++)
          reads[bank].bin_counts[12*i +: 12] = 12'(count[i]);
        send_read(reads[bank]);
      end
      drain(400);
      foreach (reads[bank])
        if (reads[bank].commands != 1)
          error($sformatf("estimate_sequence.txt line %0d, bank %0d: read got %0d commands",
                          lines, bank, reads[bank].commands));
        else if (reads[bank].estimate != expect_offsets)
          error($sformatf("estimate_sequence.txt line %0d, bank %0d: lookup returned %h, reference model %h",
                          lines, bank, reads[bank].estimate, expect_offsets));
      read = reads[15];

      for (int k = 0; k < 7; k++)
        want[8*k +: 8] = 8'(expect_offset[k]);
      state = board.row_of(read.row).last();
      if (state.offsets != want || int'(state.conf) != expect_conf)
        error($sformatf("estimate_sequence.txt line %0d: bench model row %h/%h, reference model %h/%h",
                        lines, state.offsets, state.conf, want, 8'(expect_conf)));
      expect_offsets = want;
      lines++;
      wait_cycles(40);
    end
    $fclose(file);

    // last update read back
    reads.delete();
    for (int bank = 0; bank < 16; bank++) begin
      reads.push_back(new_read(bank % 8, 4 + bank / 8, 'ha0 + bank, 'h50, 0));
      send_read(reads[bank]);
    end
    drain(400);
    foreach (reads[bank])
      if (reads[bank].estimate != expect_offsets)
        error($sformatf("estimate_sequence.txt, bank %0d: final lookup returned %h, reference model %h",
                        bank, reads[bank].estimate, expect_offsets));
    if (lines < 20)
      error($sformatf("estimate_sequence.txt: only %0d reads", lines));
    $display("FIGURE estimate_sequence_reads %0d", lines);
  endtask

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------

  // returns at a fixed offset after the edge that takes the next beat 0
  task automatic completion_start(int n, real offset_ns, int limit);
    real since = $realtime;
    while (sequencer[n].beat0_ns <= since && $realtime - since < limit * core_period)
      #0.05;
    if (sequencer[n].beat0_ns <= since)
      error($sformatf("channel %0d: no completion started", n));
    else
      #(sequencer[n].beat0_ns + offset_ns - $realtime);
  endtask

  function automatic completion_c completion_of(int n, read_c read);
    if (sequencer[n].current != null && sequencer[n].current.read == read)
      return sequencer[n].current;
    foreach (sequencer[n].queue[i])
      if (sequencer[n].queue[i].read == read)
        return sequencer[n].queue[i];
    return null;
  endfunction

  task automatic wait_sweep();
    wait_cycles(4);
    wait_ready(400);
  endtask

  task automatic test_core_reset();
    read_c  queued;
    read_c  held;
    read_c  blocked;
    read_c  free;
    read_c  victim;
    read_c  probe;
    read_c  reads[$];
    read_c  later[$];
    completion_c item;
    completion_c items[$];

    power_up();
    configure(3, 24);

    // mid-traffic, with a descriptor waiting at the port throughout
    start_traffic();
    wait_cycles(300 + $urandom_range(0, 40));
    #($urandom_range(0, 1000) / 1000.0);
    queued = random_read();
    if (queued != null)
      send_read(queued);
    core_reset(3.0 * core_reset_min());
    wait_sweep();
    wait_cycles(2);
    if (!desc_first_access)
      error("no descriptor was taken in the first ready cycle after the core reset");
    configure(3, 24);
    wait_cycles(400);
    stop_traffic();
    drain(4000);

    // two core resets with a read in flight
    held = new_read(5, 6, 8'h71, 8'h22, 2);
    held.hold = 1;
    send_read(held);
    wait_command(held, 1, 100);
    core_reset(core_reset_min());
    wait_sweep();
    core_reset(core_reset_min());
    wait_sweep();
    send(count_word(1));
    blocked = new_read(5, 6, 8'h72, 8'h22, 3, 1);
    free = new_read(5, 5, 8'h73, 8'h22, 4);
    send_read(blocked);
    send_read(free);
    wait_cycles(120);
    if (blocked.commands != 0)
      error("a die with a read from before two core resets got a new command");
    if (free.commands != 1)
      error("a free die got no command after two core resets");
    held.hold = 0;
    drain(600);
    if (blocked.commands != 2)
      error($sformatf("read after a dropped stale completion got %0d commands, expected 2", blocked.commands));
    else if (blocked.tags[0] == held.tags[0])
      error("the first command after two core resets repeated the tag of the stale read");

    // the stale completion must have left its row untouched
    probe = new_read(5, 4, 8'h71, 8'h22, 2);
    send_read(probe);
    drain(400);
    if (probe.estimate != '0)
      error($sformatf("row of a dropped stale completion reads %h after it", probe.estimate));

    // a core reset in each beat of a completion
    for (int beat = 0; beat < 4; beat++) begin
      send(count_word(1));
      victim = new_read(7, beat, 8'h30 + 8'(beat), 8'h60, beat);
      send_read(victim);
      wait_command(victim, 1, 100);
      item = completion_of(7, victim);
      completion_start(7, beat * channel_period(7) + 0.4, 200);
      core_reset(core_reset_min());
      wait_sweep();
      send(count_word(1));
      probe = new_read(7, 4 + beat, 8'h38 + 8'(beat), 8'h60, beat, 1);
      send_read(probe);
      blocked = new_read(7, beat, 8'h3c, 8'h61, 6);
      send_read(blocked);
      drain(800);
      if (probe.commands != 2)
        error($sformatf("core reset in beat %0d: read after it got %0d commands, expected 2", beat, probe.commands));
      if (blocked.commands != 1)
        error($sformatf("core reset in beat %0d: the die of the completion got %0d commands after it, expected 1",
                        beat, blocked.commands));
      else if (item == null || !item.done || blocked.first_ns < item.end_ns)
        error($sformatf("core reset in beat %0d: the die took a command before its completion was through", beat));
    end

    // On every channel, the first beats of a completion drained in a core
    // reset and the rest sent after the sweep, all but the last beat first,
    // with a new read for the die. Only the last beat may free the die.
    for (int split = 1; split < 4; split++) begin
      reads.delete();
      items.delete();
      for (int n = 0; n < 8; n++) begin
        reads.push_back(new_read(n, 3, 8'he0 + 8'(n), 8'h05 + 8'(split), 1));
        reads[n].hold_beat = 0;
        send_read(reads[n]);
      end
      foreach (reads[n]) begin
        wait_command(reads[n], 1, 100);
        items.push_back(completion_of(n, reads[n]));
      end
      wait_cycles(40);
      fork
        core_reset(3.0 * core_reset_min());
        begin
          #2.0;
          foreach (reads[n])
            reads[n].hold_beat = split;
        end
      join
      wait_sweep();
      later.delete();
      for (int n = 0; n < 8; n++) begin
        later.push_back(new_read(n, 3, 8'he8 + 8'(n), 8'h05 + 8'(split), 2));
        send_read(later[n]);
      end
      wait_cycles(30);
      foreach (reads[n])
        reads[n].hold_beat = 3;
      wait_cycles(40);
      foreach (later[n])
        if (later[n].commands != 0)
          error($sformatf("channel %0d: %0d beats drained in the reset, and the die took a command before the last beat",
                          n, split));
      foreach (reads[n])
        reads[n].hold_beat = -1;
      drain(800);
      foreach (later[n])
        if (later[n].commands != 1 || items[n] == null || !items[n].done || later[n].first_ns < items[n].end_ns)
          error($sformatf("channel %0d: %0d beats drained in the reset, and the die was not freed exactly by the last beat of its completion",
                          n, split));
    end

    // a core reset with completions queued for five dies, most drained in it
    reads.delete();
    items.delete();
    for (int d = 0; d < 5; d++) begin
      reads.push_back(new_read(1, d, 8'hb0 + 8'(d), 8'h12, d % 7));
      reads[d].hold = 1;
      send_read(reads[d]);
    end
    foreach (reads[d]) begin
      wait_command(reads[d], 1, 100);
      items.push_back(completion_of(1, reads[d]));
    end
    foreach (reads[d])
      reads[d].hold = 0;
    completion_start(1, 0.4, 200);
    core_reset(4.0 * core_reset_min());
    wait_sweep();
    later.delete();
    for (int d = 0; d < 5; d++) begin
      later.push_back(new_read(1, d, 8'hb8 + 8'(d), 8'h12, 6 - d));
      send_read(later[d]);
    end
    drain(800);
    foreach (later[d])
      if (later[d].commands != 1)
        error($sformatf("queued completions in a core reset: die %0d got %0d commands after it, expected 1",
                        d, later[d].commands));
      else if (d >= items.size() || !items[d].done || later[d].first_ns < items[d].end_ns)
        error($sformatf("queued completions in a core reset: die %0d took a command before its completion was through", d));

    // Every die has a read in flight through a core reset, and its
    // completion arrives after the sweep. Each is dropped, so every row
    // still reads zero.
    reads.delete();
    for (int i = 0; i < 64; i++) begin
      reads.push_back(new_read(i % 8, i / 8, 8'h40 + 8'(i), 8'h9c, i % 7));
      reads[i].hold = 1;
      send_read(reads[i]);
    end
    foreach (reads[i])
      wait_command(reads[i], 1, 300);
    core_reset(core_reset_min());
    wait_sweep();
    foreach (reads[i])
      reads[i].hold = 0;
    drain(1500);
    later.delete();
    for (int i = 0; i < 64; i++) begin
      later.push_back(new_read(i % 8, i / 8, 8'h40 + 8'(i), 8'h9c, (i + 3) % 7));
      send_read(later[i]);
    end
    drain(1500);
    foreach (later[i])
      if (later[i].commands != 1 || later[i].estimate != '0)
        error($sformatf("channel %0d die %0d: read after a stale completion got %0d commands and estimate %h, expected 1 and zero",
                        i % 8, i / 8, later[i].commands, later[i].estimate));
  endtask

  // ------------------------------------------------------------------------
  // Channel reset
  // ------------------------------------------------------------------------

  task automatic test_channel_reset();
    read_c       served;
    read_c       framed;
    completion_c junk;
    completion_c copy;
    int          die;

    power_up();
    configure(3, 24);

    // mid-traffic, with a completion waiting at the port throughout
    start_traffic();
    wait_cycles(300 + $urandom_range(0, 40));
    #($urandom_range(0, 1000) / 1000.0);
    junk = new;
    junk.die = 7;
    junk.tag = 0;
    junk.pass = 0;
    junk.bin_counts = make_bins(null, 0);
    junk.junk = '0;
    sequencer[3].early = junk;
    channel_reset(3, 3.0 * channel_reset_min(3));
    wait_cycles(400);
    stop_traffic();
    drain(4000);
    if (!junk.done || !sequencer[3].first_access)
      error("the completion offered through the channel reset was not taken in the first ready cycle");

    // On every channel, a read in service when its channel is reset, then a
    // late completion with the abandoned tag. The die is chosen with its tag
    // at 0, so a tag cleared by the channel reset would repeat the old one.
    for (int n = 0; n < 8; n++) begin
      die = 1;
      for (int d = 7; d >= 0; d--)
        if (board.die_of(n, d).tag == 0 && board.die_of(n, d).queue.size() == 0)
          die = d;
      served = new_read(n, die, 8'h82 + 8'(n), 8'h33, 1, 1);
      served.hold = 1;
      send_read(served);
      wait_command(served, 1, 100);
      channel_reset(n, 2.0 * channel_reset_min(n));
      wait_command(served, 2, 200);
      if (served.commands >= 2 && served.tags[1] == served.tags[0])
        error($sformatf("channel %0d: the reissued command repeats the abandoned tag %0d", n, served.tags[0]));
      copy = new;
      copy.die = die;
      copy.tag = served.tags[0];
      copy.pass = 0;
      copy.bin_counts = make_bins(null, 0);
      copy.junk = '0;
      copy.due_ns = $realtime;
      sequencer[n].push(copy);
      wait_cycles(60);
      if (served.commands != 2)
        error($sformatf("channel %0d: a late completion with the abandoned tag was taken", n));
      served.hold = 0;
      drain(600);
      if (served.commands != 3)
        error($sformatf("channel %0d: read reset in service got %0d commands, expected 3", n, served.commands));
    end

    // a command waiting at the port when its channel is reset is dropped,
    // and the read is issued once after the reset
    for (int n = 0; n < 8; n++) begin
      sequencer[n].stop_ready = 1;
      served = new_read(n, 5, 8'h8a + 8'(n), 8'h3a, n % 7);
      send_read(served);
      wait_cycles(40);
      if (!cmd_valid[n])
        error($sformatf("channel %0d: no command waiting at the port", n));
      channel_reset(n, channel_reset_min(n));
      wait_cycles(4);
      sequencer[n].stop_ready = 0;
      drain(600);
      if (served.commands != 1)
        error($sformatf("channel %0d: read with its command waiting through a channel reset got %0d commands, expected 1",
                        n, served.commands));
    end

    // A channel reset between two beats of a completion. The next beat is
    // held back, because the port would still take it at the edges before
    // it closes.
    for (int beat = 0; beat < 3; beat++) begin
      framed = new_read(6, 2 + beat, 8'h90 + 8'(beat), 8'h44, beat, 1);
      framed.hold_beat = beat + 1;
      send_read(framed);
      completion_start(6, beat * channel_period(6) + channel_period(6) / 2.0, 200);
      channel_reset(6, channel_reset_min(6));
      framed.hold_beat = -1;
      drain(800);
      if (framed.commands != 3)
        error($sformatf("channel reset after beat %0d: read got %0d commands, expected 3", beat, framed.commands));
    end
  endtask

  // ------------------------------------------------------------------------
  // Channel resets around command transfers
  // ------------------------------------------------------------------------

  int fresh_index = 0;

  // Sweep lengths are variables rather than constants, so that Verilator
  // does not unroll these loops with the forks inside them.
  int transfer_points = 32;
  int release_points = 24;
  int stream_points = 10;
  int completion_points = 64;
  int core_points = 36;
  int around_points = 15;
  int stall_rounds = 28;

  // a new row of the owner for each call, repeated only after 512 calls
  function automatic read_c fresh_read(int channel, int die, int owner, int level);
    int sb;
    int wl;
    sb = {4'(fresh_index % 16), 1'((fresh_index / 16) % 2), 3'(owner)};
    wl = {4'((fresh_index / 32) % 16), 4'h9};
    fresh_index++;
    return new_read(channel, die, sb, wl, level);
  endfunction

  // Each read is served once by the sequencer (commands it took and did
  // not drop, less those that a reset abandoned) and completes once.
  function automatic void check_served_once(read_c read, string what);
    if (!read.ended || read.commands - read.abandoned != 1 || read.completions != 1)
      error($sformatf("%s: read %0d ended %0d, %0d commands served (%0d taken, %0d abandoned, %0d dropped), %0d completions, expected 1 and 1",
                      what, read.id, read.ended, read.commands - read.abandoned, read.commands, read.abandoned,
                      read.dropped, read.completions));
  endfunction

  int first_edge_low = 1 << 30;
  int first_edge_high = 0;

  // The last command of the read, counted in core edges after the release.
  // A read that was ready for a free die through the release goes at
  // exactly the first edge at which the port can transfer again.
  function automatic int note_first_edge(read_c read, int n, bit ready, string what);
    longint after;
    if (read.command_edges.size() == 0)
      return 0;
    after = read.command_edges[read.command_edges.size() - 1] - channel_rise_core[n] + 1;
    if (after < 1)
      return int'(after);
    if (after < CMD_FIRST_EDGE || (ready && after != CMD_FIRST_EDGE))
      error($sformatf("%s: read %0d transferred at core edge %0d after ch%0d_rst_n rose, expected %s%0d",
                      what, read.id, after, n, ready ? "" : "at least ", CMD_FIRST_EDGE));
    if (after < first_edge_low)
      first_edge_low = int'(after);
    if (after > first_edge_high)
      first_edge_high = int'(after);
    return int'(after);
  endfunction

  task automatic test_command_reset();
    read_c  read;
    read_c  reads[$];
    longint go_edge;
    longint go_after;
    real    offset;
    real    phase;
    int     n;
    int     expect_dropped;
    int     expect_abandoned;
    int     seen_dropped = 0;
    int     first;
    int     edge_number;
    int     seen_closed = 0;
    int     seen_abandoned = 0;

    power_up();

    // A command waits at the port and cmd_ready rises for the edge go. The
    // channel reset falls from five cycles before that edge to three after,
    // a quarter cycle at a time.
    for (int k = 0; k < transfer_points; k++) begin
      n = k % 8;
      offset = (k - 20) * core_period / 4.0 + 0.09;
      sequencer[n].stop_ready = 1;
      read = fresh_read(n, 2 + (k / 8) % 6, (n + 2 + k / 8) % 8, k % 7);
      send_read(read);
      for (int i = 0; i < 100 && !cmd_valid[n]; i++)
        @(posedge core_clk);
      if (!cmd_valid[n])
        error($sformatf("channel %0d: read %0d has no command waiting at the port", n, read.id));
      @(posedge core_clk);
      go_edge = core_edge + 8;
      fork
        begin
          #(6.0 * core_period + 0.1);
          sequencer[n].stop_ready = 0;
        end
        begin
          #(8.0 * core_period + offset);
          channel_reset(n, channel_reset_min(n));
        end
      join
      go_after = go_edge - channel_fall_core[n] + 1;
      drain(800);

      expect_dropped = (go_after >= 1 && go_after <= open_edges()) ? 1 : 0;
      expect_abandoned = (go_after < 1) ? 1 : 0;
      check_served_once(read, $sformatf("channel reset %0.3f ns from a command transfer", offset));
      if (read.dropped != expect_dropped || read.abandoned != expect_abandoned)
        error($sformatf("channel %0d: command offered at core edge %0d after ch%0d_rst_n fell was dropped %0d and abandoned %0d times, expected %0d and %0d",
                        n, go_after, n, read.dropped, read.abandoned, expect_dropped, expect_abandoned));
      void'(note_first_edge(read, n, 1, "reissue after a channel reset"));
      seen_dropped += read.dropped;
      seen_abandoned += read.abandoned;
      if (go_after > open_edges())
        seen_closed++;
    end
    $display("command_reset: %0d commands dropped at the open edges, %0d abandoned, %0d held by the closed port",
             seen_dropped, seen_abandoned, seen_closed);

    // The channel reset is released in each cycle from eight before a
    // command would reach the port to fifteen after, at changing phases.
    for (int k = 0; k < release_points; k++) begin
      n = (k + 3) % 8;
      phase = 0.2 + 0.21 * (k % 5);
      read = fresh_read(n, k % 8, (n + 5) % 8, (k + 2) % 7);
      @(posedge core_clk);
      fork
        begin
          #(8.0 * core_period + phase);
          channel_reset(n, channel_reset_min(n));
        end
        begin
          #(8.0 * core_period + phase + (k - 6) * core_period);
          send_read(read);
        end
      join
      drain(800);
      check_served_once(read, $sformatf("command %0d cycles after a channel release", k - 8));
      void'(note_first_edge(read, n, 0, "command after a channel release"));
    end

    // Eight commands leave on consecutive edges, and the channel reset
    // falls in a different cycle of that stream each time.
    for (int k = 0; k < stream_points; k++) begin
      n = (k + 5) % 8;
      sequencer[n].stop_ready = 1;
      reads.delete();
      for (int d = 0; d < 8; d++) begin
        reads.push_back(fresh_read(n, d, (d + k) % 8, d % 7));
        send_read(reads[d]);
      end
      wait_cycles(60);
      @(posedge core_clk);
      fork
        begin
          #0.1;
          sequencer[n].stop_ready = 0;
        end
        begin
          #(k * core_period + 0.37);
          channel_reset(n, channel_reset_min(n));
        end
      join
      drain(1200);
      first = 1 << 30;
      foreach (reads[d]) begin
        check_served_once(reads[d], $sformatf("channel reset %0d cycles into a command stream", k - 2));
        edge_number = note_first_edge(reads[d], n, 0, "command stream after a channel reset");
        if (edge_number >= 1 && edge_number < first)
          first = edge_number;
      end
      if (first != CMD_FIRST_EDGE)
        error($sformatf("channel %0d: first command of a waiting stream at core edge %0d after the release, expected %0d",
                        n, first, CMD_FIRST_EDGE));
    end

    $display("FIGURE command_first_edge_min %0d", first_edge_low);
    $display("FIGURE command_first_edge_max %0d", first_edge_high);
  endtask

  // ------------------------------------------------------------------------
  // Resets in each cycle of a completion and of its update
  // ------------------------------------------------------------------------

  // Every delivered completion of a read updates its row once, except one
  // that a channel reset overtook, whose read was then issued again at the
  // same step: it updated the row once or never. The row must be one of
  // those results. Returns the number of such open completions that
  // updated the row, or -1 if none fits.
  function automatic int row_outcome(read_c read, logic [55:0] seen, output int open_count);
    int         open_at[$];
    row_state_t state;
    int         next_step;
    bit         fits;
    open_count = 0;
    foreach (read.delivered_steps[i]) begin
      next_step = (i + 1 < read.delivered_steps.size()) ? read.delivered_steps[i + 1] : -1;
      if (next_step == read.delivered_steps[i]) begin
        open_at.push_back(i);
        open_count++;
      end
    end
    for (int mask = 0; mask < (1 << open_count); mask++) begin
      state = '0;
      foreach (read.delivered_steps[i]) begin
        fits = 1;
        foreach (open_at[j])
          if (open_at[j] == i && !mask[j])
            fits = 0;
        if (fits)
          state = apply_update(state, read.level, read.delivered_applied[i], read.delivered_counts[i]);
      end
      if (state.offsets == seen)
        return $countones(mask);
    end
    return -1;
  endfunction

  // One read per point, pass at step pass_step, with its row owned by
  // another partition. The first completion has its valley in the second
  // beat of the update and every later one in the first beat, so an update
  // that joined the beats of two completions gives a row that no outcome
  // gives.
  function automatic read_c sweep_read(int n, int die, int k, int owner);
    read_c read = fresh_read(n, die, owner, k % 7);
    read.pass_step = k % 2;
    read.fixed_bins = 1;
    read.bin_counts = valley_bins(10 + k % 5, 23 + k % 17, k % 4);
    read.later_distinct = 1;
    read.later_bins = valley_bins(5 - k % 5, 29 + k % 13, k % 3);
    return read;
  endfunction

  int outcome_open = 0;
  int outcome_under_way = 0;
  int outcome_flushed = 0;
  int outcome_cut = 0;
  int outcome_settled = 0;

  // every read has ended, so a lookup of each row shows its final state
  task automatic check_rows(read_c reads[$], string what);
    read_c probes[$];
    int    open_count;
    int    applied;
    foreach (reads[i]) begin
      probes.push_back(new_read((reads[i].channel + 1 + i % 7) % 8, i % 8, reads[i].sb, reads[i].wl,
                                (reads[i].level + 1) % 7));
      send_read(probes[i]);
    end
    drain(3000);
    foreach (reads[i]) begin
      if (!reads[i].ended || reads[i].commands - reads[i].abandoned != reads[i].completions)
        error($sformatf("%s: read %0d ended %0d with %0d commands served and %0d completions",
                        what, reads[i].id, reads[i].ended, reads[i].commands - reads[i].abandoned,
                        reads[i].completions));
      applied = row_outcome(reads[i], probes[i].estimate, open_count);
      if (applied < 0)
        error($sformatf("%s: row of read %0d (%0d completions at steps %p) reads %h, which no outcome gives",
                        what, reads[i].id, reads[i].completions, reads[i].delivered_steps, probes[i].estimate));
      else if (open_count != 0) begin
        outcome_open += open_count;
        outcome_under_way += applied;
        outcome_flushed += open_count - applied;
      end else if (reads[i].abandoned != 0)
        outcome_cut++;
      else
        outcome_settled++;
    end
  endtask

  task automatic test_reset_sweep();
    read_c reads[$];
    read_c stream[$];
    read_c read;
    read_c after;
    read_c crossing;
    read_c probe;
    real   phase;
    int    n;

    watchdog_ns = 150000.0;
    power_up();
    send(count_word(2));
    wait_cycles(20);

    // Channel resets every half core cycle from beat 0 of a completion to
    // 40 ns later, past its update, on two channels at once.
    reads.delete();
    for (int k = 0; k < completion_points; k++) begin
      stream.delete();
      for (int c = 0; c < 2; c++) begin
        n = (c == 0) ? 2 : 5;
        stream.push_back(sweep_read(n, k % 8, k + 64 * c, (n + 3) % 8));
        send_read(stream[c]);
        reads.push_back(stream[c]);
      end
      fork
        begin
          completion_start(2, k * 0.625 + 0.11, 200);
          channel_reset(2, channel_reset_min(2));
        end
        begin
          completion_start(5, k * 0.625 + 0.42, 200);
          channel_reset(5, channel_reset_min(5));
        end
      join
      drain(800);
    end
    check_rows(reads, "channel reset sweep");
    $display("reset_sweep: channel resets, %0d reads settled, %0d cut, %0d open (%0d applied, %0d flushed)",
             outcome_settled, outcome_cut, outcome_open, outcome_under_way, outcome_flushed);
    if (outcome_under_way == 0 || outcome_flushed == 0 || outcome_cut == 0 || outcome_settled == 0)
      error("channel reset sweep did not meet every outcome of a completion in flight");

    // Core resets in every core cycle from beat 0 of a completion to 44 ns
    // later. The die must be freed, the read must not come back, and the
    // owner bank must take a whole update again after the sweep.
    for (int k = 0; k < core_points; k++) begin
      n = (k % 2 == 0) ? 6 : 1;
      phase = 0.13 + 0.37 * (k % 3);
      send(count_word(2));
      read = sweep_read(n, k % 8, 200 + k, (n + 5) % 8);
      send_read(read);
      completion_start(n, k * core_period + phase, 200);
      core_reset(core_reset_min());
      wait_sweep();
      after = new_read(n, read.die, read.sb ^ 8'h80, read.wl, (read.level + 3) % 7);
      crossing = new_read((n + 3) % 8, 7, read.sb, read.wl, (read.level + 1) % 7);
      crossing.fixed_bins = 1;
      crossing.bin_counts = valley_bins(13, 31, 2);
      send_read(after);
      send_read(crossing);
      drain(800);
      wait_cycles(70);
      probe = new_read((n + 4) % 8, 6, read.sb, read.wl, read.level);
      send_read(probe);
      drain(800);
      if (after.commands != 1 || crossing.commands != 1)
        error($sformatf("core reset %0d cycles after beat 0: the die of the completion got %0d commands after the sweep and a read of its row %0d, expected 1 each",
                        k, after.commands, crossing.commands));
      foreach (read.command_edges[i])
        if (read.command_edges[i] - core_fall_first + 1 > open_edges())
          error($sformatf("core reset %0d cycles after beat 0: read %0d was issued again after the reset", k, read.id));
    end

    resets_around_release();
    update_stall();
  endtask

  // A core reset from 16 ns before to 14 ns after a channel release, in
  // 0.5 ns steps, four channels at a time with their releases 7.5 ns apart.
  // A read issued between the two resets leaves its die stale, and only the
  // completion of that read, held back until after the sweep, may free the
  // die.
  task automatic resets_around_release();
    read_c reads[$];
    read_c later[$];
    int    channels [4];
    real   start;

    for (int k = 0; k < around_points; k++) begin
      reads.delete();
      foreach (channels[j]) begin
        channels[j] = (2 * j + k) % 8;
        for (int d = 0; d < 4; d++) begin
          reads.push_back(fresh_read(channels[j], d, (channels[j] + d + 1) % 8, d));
          send_read(reads[reads.size() - 1]);
        end
      end
      completion_start(channels[3], 0.3 + 0.5 * (k % 5), 300);
      start = $realtime;
      fork
        around_channel(reads, channels[0], start + 22.5);
        around_channel(reads, channels[1], start + 15.0);
        around_channel(reads, channels[2], start + 7.5);
        around_channel(reads, channels[3], start);
        begin
          #(42.5 - 16.0 + 0.5 * k);
          core_reset(core_reset_min());
        end
      join
      wait_sweep();
      later.delete();
      foreach (channels[j])
        for (int d = 0; d < 8; d++) begin
          later.push_back(fresh_read(channels[j], d, (channels[j] + d + 3) % 8, (d + 2) % 7));
          send_read(later[later.size() - 1]);
        end
      wait_cycles(60);
      foreach (reads[i])
        reads[i].hold = 0;
      drain(1500);
      foreach (later[i])
        if (later[i].commands != 1 || later[i].completions != 1)
          error($sformatf("core reset %0.3f ns from the release of ch%0d_rst_n: die %0d got %0d commands and %0d completions after it, expected 1 and 1",
                          core_reset_ns - channel_release_ns[later[i].channel], later[i].channel, later[i].die,
                          later[i].commands, later[i].completions));
    end
  endtask

  // the channel reset at a set time, with the channel's later completions
  // held back from its assertion on
  task automatic around_channel(read_c reads[$], int n, real at_ns);
    #(at_ns - $realtime);
    foreach (reads[i])
      if (reads[i].channel == n)
        reads[i].hold = 1;
    channel_reset(n, channel_reset_min(n));
  endtask

  // All eight channels complete reads whose rows are owned by partition 4,
  // two beats a cycle into a port that takes one, so updates wait in the
  // crossbar and completions wait for them. Lookups of the odd channels
  // fall between their updates. The odd channels are reset together, at a
  // later point of the completions of channel 1 each round. Completions
  // found waiting for their update show the stall, and some resets must
  // meet an update under way.
  task automatic update_stall();
    read_c        reads[$];
    read_c        stalled[$];
    completion_c  item;
    int           target;
    int           uncongested_flushed;
    int           resets = 0;

    board.uncertain_ns = 600.0;
    uncongested_flushed = outcome_flushed;
    outcome_open = 0;
    outcome_under_way = 0;
    outcome_flushed = 0;
    outcome_cut = 0;
    outcome_settled = 0;
    for (int round = 0; round < stall_rounds; round++) begin
      core_reset(core_reset_min());
      wait_sweep();
      send(count_word(2));
      fresh_index = 0;
      reads.delete();
      for (int d = 0; d < 8; d++)
        for (int c = 0; c < 8; c++) begin
          reads.push_back(sweep_read(c, d, d * 8 + c + round, 4));
          reads[reads.size() - 1].hold = 1;
          send_read(reads[reads.size() - 1]);
        end
      foreach (reads[i])
        wait_command(reads[i], 1, 400);
      foreach (reads[i])
        reads[i].hold = 0;

      // lookups of the odd channels to the same owner fall between their
      // updates
      for (int d = 0; d < 8; d++) begin
        reads.push_back(sweep_read(1 + 2 * (d % 4), d, 100 + d + round, 4));
        send_read(reads[reads.size() - 1]);
      end

      // the third completion of channel 1, then a later point each round
      target = 2 * 8 + 1;
      for (int i = 0; i < 400; i++) begin
        item = completion_of(1, reads[target]);
        if (item == null || item.beat0_ns > 0.0)
          break;
        @(posedge core_clk);
      end
      if (item == null || item.beat0_ns <= 0.0)
        error("update stall: the target completion did not start");
      #((round < 24) ? round * 2.5 + 0.21 : (round - 24) * 15.0 + 3.3);
      if (round < 24) begin
        resets += 4;
        fork
          channel_reset(1, channel_reset_min(1));
          channel_reset(3, channel_reset_min(3));
          channel_reset(5, channel_reset_min(5));
          channel_reset(7, channel_reset_min(7));
        join
        drain(3000);
        wait_cycles(150);
        check_rows(reads, $sformatf("update stall round %0d", round));
        $display("update stall round %0d: %0d cut, %0d applied, %0d flushed so far", round, outcome_cut,
                 outcome_under_way, outcome_flushed);
        foreach (reads[i])
          if (reads[i].channel % 2 == 0 && (reads[i].commands != reads[i].pass_step + 1
                                        || reads[i].completions != reads[i].pass_step + 1))
            error($sformatf("update stall round %0d: read %0d of channel %0d got %0d commands and %0d completions, expected %0d each",
                            round, reads[i].id, reads[i].channel, reads[i].commands, reads[i].completions,
                            reads[i].pass_step + 1));
      end else begin
        // a core reset meets completions that wait for their updates, and
        // every die must be free again after the sweep
        core_reset(core_reset_min());
        wait_sweep();
        stalled.delete();
        for (int i = 0; i < 64; i++) begin
          stalled.push_back(fresh_read(i % 8, i / 8, i % 8, i % 7));
          send_read(stalled[i]);
        end
        drain(3000);
        foreach (stalled[i])
          if (stalled[i].commands != 1 || stalled[i].completions != 1)
            error($sformatf("core reset in a crossbar stall: channel %0d die %0d got %0d commands and %0d completions after it, expected 1 and 1",
                            i % 8, i / 8, stalled[i].commands, stalled[i].completions));
      end
    end
    board.uncertain_ns = UNCERTAIN_NS;
    $display("update stall: %0d reads settled, %0d cut, %0d open (%0d applied, %0d flushed)",
             outcome_settled, outcome_cut, outcome_open, outcome_under_way, outcome_flushed);
    $display("FIGURE stall_waiting_per_reset %0.2f", 1.0 * outcome_flushed / resets);
    $display("FIGURE sweep_waiting_per_reset %0.2f", 1.0 * uncongested_flushed / (2 * completion_points));
    if (outcome_under_way == 0)
      error($sformatf("update stall: none of %0d channel resets met an update under way", resets));
    if (outcome_flushed * 2 * completion_points <= uncongested_flushed * resets)
      error($sformatf("update stall: %0d of %0d channel resets met completions waiting for their update, no more than the %0d of %0d without the stall",
                      outcome_flushed, resets, uncongested_flushed, 2 * completion_points));
  endtask

  // ------------------------------------------------------------------------
  // Minimum-length resets from random states
  // ------------------------------------------------------------------------

  task automatic test_random_reset();
    int  kind;
    int  n;

    power_up();
    configure(3, 24);
    traffic_fail_pct = 50;
    start_traffic();
    for (int round = 0; round < 12; round++) begin
      wait_cycles($urandom_range(60, 300));
      #($urandom_range(0, 1249) / 1000.0);
      kind = int'($urandom_range(0, 3));
      n = int'($urandom_range(0, 7));
      case (kind)
        0: core_reset(core_reset_min());
        1: channel_reset(n, channel_reset_min(n));
        2: fork
             core_reset(core_reset_min());
             channel_reset(n, channel_reset_min(n));
           join
        default: all_resets();
      endcase
      if (kind != 1) begin
        wait_sweep();
        configure(3, 24);
      end
    end
    stop_traffic();
    drain(5000);
  endtask

  // ========================================================================
  // Run control
  // ========================================================================

  task automatic finish_run();
    board.settle_options($realtime);
    $display("bench %s: %0d reads taken, %0d ended, %0d commands, %0d dropped in a channel reset, %0d completions accepted, %0d dropped, %0d malformed",
             test_name, board.reads_taken, board.finished, board.total_commands, board.dropped_commands, board.accepted,
             board.dropped, board.malformed);
    $display("bench %s: %0d estimates checked against the row model, %0d of them nonzero",
             test_name, board.estimates_checked, board.estimates_nonzero);
    if (board.errors != 0) begin
      $display("%0d errors", board.errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  bit started = 0;

  initial begin
    for (int n = 0; n < 8; n++)
      sequencer[n] = new(n);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("test_mode"))
      test_mode = 1;
    void'($value$plusargs("verbose=%d", board.verbose));
    started = 1;
    if (!(test_name inside {"workload", "idle", "latency", "retry", "order", "estimates", "core_reset",
                            "channel_reset", "reset_sweep", "command_reset", "random_reset"})) begin
      error($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each test runs in a process of its own. Verilator inlines every task
  // into the process that calls it, and a single process that held all the
  // tests took the C++ compiler far longer to build than these do.
`define RRS_TEST(name) \
  initial begin \
    wait (started); \
    if (test_name == `"name`") begin \
      void'($urandom(seed)); \
      test_``name(); \
      finish_run(); \
    end \
  end

  `RRS_TEST(workload)
  `RRS_TEST(idle)
  `RRS_TEST(latency)
  `RRS_TEST(retry)
  `RRS_TEST(order)
  `RRS_TEST(estimates)
  `RRS_TEST(core_reset)
  `RRS_TEST(channel_reset)
  `RRS_TEST(reset_sweep)
  `RRS_TEST(command_reset)
  `RRS_TEST(random_reset)

`undef RRS_TEST

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #100;
    error($sformatf("watchdog at %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
