// ==========================================================================
// rrs_chan_tb.sv -- partition testbench of estimate updates around resets
// ==========================================================================

`timescale 1ns/1ps

module rrs_chan_tb;

  // ========================================================================
  // Constants
  // ========================================================================

  // No read of the bench is owned by PART_ID, so nothing enters xreq_rx and
  // the partition's own banks only sweep.
  localparam logic [2:0] PART_ID      = 3'd2;
  localparam int         STEP_COUNT   = 4;
  localparam real        CHANNEL_HALF = 1.251;
  localparam real        RESET_NS     = 20.0;
  localparam int         SWEEP_LIMIT  = 300;
  localparam int         QUIET_CYCLES = 400;
  localparam int         MAX_ERRORS   = 20;

  // ========================================================================
  // Clocks
  // ========================================================================

  real    core_period = 1.25;
  real    core_last_edge = 0.0;
  real    channel_last_edge = 0.0;
  real    channel_next_edge = 0.0;
  logic   core_clk = 0;
  logic   chan_clk = 0;
  logic   core_rst_n = 0;
  logic   chan_rst_n = 0;
  bit     started = 0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
      core_last_edge = $realtime;
    end
  end

  initial begin
    #0.173;
    forever begin
      channel_next_edge = $realtime + CHANNEL_HALF;
      #(CHANNEL_HALF);
      chan_clk = !chan_clk;
      channel_last_edge = $realtime;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ========================================================================
  // Design
  // ========================================================================

  logic        dsc_valid = 0;
  logic        dsc_ready;
  logic [63:0] dsc_data = '0;
  logic        cmd_valid;
  logic        cmd_ready = 0;
  logic [79:0] cmd_data;
  logic        cpl_valid = 0;
  logic        cpl_ready;
  logic [63:0] cpl_data = '0;
  logic        xreq_tx_valid;
  logic        xreq_tx_ready = 0;
  logic [63:0] xreq_tx_data;
  logic [33:0] xreq_tx_side;
  logic        xreq_rx_ready;
  logic        xrsp_tx_valid;
  logic [63:0] xrsp_tx_data;
  logic [8:0]  xrsp_tx_side;
  logic        xrsp_rx_valid = 0;
  logic        xrsp_rx_ready;
  logic [63:0] xrsp_rx_data = '0;
  logic [5:0]  xrsp_rx_side = '0;
  logic [3:0]  scan_out;

  rrs_chan dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .chan_clk      (chan_clk),
    .chan_rst_n    (chan_rst_n),
    .part_id       (PART_ID),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (dsc_ready),
    .dsc_data      (dsc_data),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .xreq_tx_valid (xreq_tx_valid),
    .xreq_tx_ready (xreq_tx_ready),
    .xreq_tx_data  (xreq_tx_data),
    .xreq_tx_side  (xreq_tx_side),
    .xreq_rx_valid (1'b0),
    .xreq_rx_ready (xreq_rx_ready),
    .xreq_rx_data  (64'd0),
    .xreq_rx_side  (31'd0),
    .xrsp_tx_valid (xrsp_tx_valid),
    .xrsp_tx_ready (1'b1),
    .xrsp_tx_data  (xrsp_tx_data),
    .xrsp_tx_side  (xrsp_tx_side),
    .xrsp_rx_valid (xrsp_rx_valid),
    .xrsp_rx_ready (xrsp_rx_ready),
    .xrsp_rx_data  (xrsp_rx_data),
    .xrsp_rx_side  (xrsp_rx_side),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // ========================================================================
  // Reads and completions
  // ========================================================================

  typedef class completion_c;

  class read_c;
    int          number;
    int          die;
    logic [7:0]  sb;
    logic [7:0]  wl;
    int          level;
    logic [55:0] estimate;
    bit          estimated;
    int          step;
    int          allowed = 1;
    bit          final_done;
    bit          ended;
    bit          out_of_order;
    completion_c last;
  endclass

  // A completion is uncertain when a channel reset fell before its update
  // had left. Interface 1.2 then allows one whole update or none, and it is
  // required again once its read has stepped or ended.
  class completion_c;
    int           number;
    read_c        read;
    bit           tag;
    int           step;
    int           applied;
    logic [191:0] counts;
    logic [127:0] saturated;
    real          due_ns;
    real          taken_ns;
    bit           delivered;
    bit           uncertain;
    bit           required;
    bit           matched;
    bit           skipped;
  endclass

  class answer_c;
    read_c       read;
    logic [5:0]  entry;
    logic [63:0] data;
    longint      due;
  endclass

  read_c        reads[$];
  read_c        die_reads [8][$];
  read_c        lookups[$];
  answer_c      answers[$];
  answer_c      answer_now;
  completion_c  pending[$];
  completion_c  current;
  completion_c  delivered[$];
  logic [191:0] scripted [8][$];
  bit           hold [8];
  bit           die_tag [8];
  int           die_commands [8];
  int           die_delivered [8];
  logic [55:0]  table_steps [16];

  string test_name = "joined";
  int    seed = 1;
  real   watchdog_ns = 40000.0;
  int    errors = 0;
  real   last_activity_ns = 0.0;
  int    latency_min = 4;
  int    latency_max = 4;
  int    cmd_ready_pct = 100;
  int    tx_ready_pct = 100;
  int    dsc_gap_pct = 0;
  int    cpl_gap_pct = 0;
  bit    tx_stall = 0;

  int command_count = 0;
  int dropped_count = 0;
  int update_count = 0;
  int lookup_count = 0;
  int reset_count = 0;
  int open_at_reset = 0;

  // ========================================================================
  // Reporting
  // ========================================================================

  function automatic void report();
    $display("reads %0d, commands %0d (%0d dropped), completions %0d, updates %0d, lookups %0d",
             reads.size(), command_count, dropped_count, delivered.size(), update_count, lookup_count);
    $display("channel resets %0d, completions without an update when a reset fell %0d",
             reset_count, open_at_reset);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("error at %0.3f ns: %s", $realtime, text);
    if (errors >= MAX_ERRORS)
      report();
  endfunction

  function automatic void expect_that(bit condition, string text);
    if (!condition)
      fail($sformatf("case not reached: %s", text));
  endfunction

  function automatic string describe(completion_c item);
    return $sformatf("completion %0d (die %0d, sb %0d, step %0d)", item.number, item.read.die, item.read.sb, item.step);
  endfunction

  function automatic string bin_list(logic [63:0] word);
    string text;
    text = $sformatf("%0d", word[7:0]);
    for (int i = 1; i < 8; i++)
      text = {text, $sformatf(" %0d", word[8*i +: 8])};
    return text;
  endfunction

  function automatic string header_text(logic [33:0] side);
    return $sformatf("partition %0d bank %0d row 0x%h level %0d applied %0d",
                     side[2:0], side[5], side[13:6], side[16:14], $signed(side[24:17]));
  endfunction

  // ========================================================================
  // Formats and arithmetic
  // ========================================================================

  function automatic logic [63:0] noise64();
    return {$urandom, $urandom};
  endfunction

  function automatic int offset_of(logic [55:0] word, int level);
    logic [7:0] field;
    field = word[8*level +: 8];
    return int'($signed(field));
  endfunction

  function automatic int saturate8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // Steps differ in every level, so a command's offsets name its step.
  function automatic int delta(int index, int level);
    int size;
    size = 3 * (index + 1) + level;
    return (level % 2 == 1) ? -size : size;
  endfunction

  function automatic logic [55:0] step_deltas(int index, int sign);
    logic [55:0] deltas;
    for (int k = 0; k < 7; k++)
      deltas[8*k +: 8] = 8'(sign * delta(index, k));
    return deltas;
  endfunction

  function automatic logic [55:0] step_offsets(logic [55:0] estimate, int step);
    logic [55:0] result;
    result = estimate;
    if (step != 0)
      for (int k = 0; k < 7; k++)
        result[8*k +: 8] = 8'(saturate8(offset_of(estimate, k) + offset_of(table_steps[step - 1], k)));
    return result;
  endfunction

  function automatic logic [127:0] saturate_bins(logic [191:0] counts);
    logic [127:0] result;
    for (int i = 0; i < 16; i++)
      result[8*i +: 8] = (counts[12*i +: 12] > 12'd255) ? 8'd255 : counts[12*i +: 8];
    return result;
  endfunction

  function automatic logic [191:0] pack_counts(int values [16]);
    logic [191:0] result;
    for (int i = 0; i < 16; i++)
      result[12*i +: 12] = 12'(values[i]);
    return result;
  endfunction

  function automatic logic [191:0] random_counts();
    logic [191:0] result;
    for (int i = 0; i < 16; i++)
      result[12*i +: 12] = ($urandom_range(0, 1) == 1) ? 12'($urandom_range(0, 255)) : 12'($urandom_range(256, 4095));
    return result;
  endfunction

  function automatic logic [7:0] row_of(read_c read);
    return {read.sb[7:4], read.wl[7:4]};
  endfunction

  function automatic logic [63:0] read_word(read_c read);
    return {2'b00, PART_ID, 3'(read.die), read.sb, read.wl, 3'(read.level), 37'd0};
  endfunction

  function automatic logic [63:0] step_word(int index, logic [55:0] deltas);
    return {2'b01, 2'b00, 4'(index), deltas};
  endfunction

  function automatic logic [63:0] count_word(int count);
    return {2'b01, 2'b01, 4'd0, 51'd0, 5'(count)};
  endfunction

  // ========================================================================
  // Descriptor port
  // ========================================================================

  logic [63:0] dsc_words[$];
  read_c       dsc_reads[$];

  always @(posedge core_clk) begin
    if (started && dsc_valid && dsc_ready) begin
      last_activity_ns = $realtime;
      if (dsc_reads[0] != null)
        lookups.push_back(dsc_reads[0]);

      // The bench's table changes at the edge that takes a step write. A
      // run writes it only while no command is in flight, because commands
      // formed before the write can keep the old offsets (interface 6.4).
      if (dsc_data[63:60] == 4'b0100)
        table_steps[dsc_data[59:56]] = dsc_data[55:0];

      void'(dsc_words.pop_front());
      void'(dsc_reads.pop_front());
    end

    if (!dsc_valid || dsc_ready) begin
      if (started && dsc_words.size() != 0 && int'($urandom_range(0, 99)) >= dsc_gap_pct) begin
        dsc_valid <= 1;
        dsc_data <= dsc_words[0];
      end else begin
        dsc_valid <= 0;
        dsc_data <= noise64();
      end
    end
  end

  function automatic void configure();
    for (int index = 0; index < STEP_COUNT; index++) begin
      dsc_words.push_back(step_word(index, step_deltas(index, 1)));
      dsc_reads.push_back(null);
    end
    dsc_words.push_back(count_word(STEP_COUNT));
    dsc_reads.push_back(null);
  endfunction

  function automatic read_c add_read(int die, logic [7:0] sb, logic [7:0] wl, int level);
    read_c read;
    read = new;
    read.number = reads.size();
    read.die = die;
    read.sb = sb;
    read.wl = wl;
    read.level = level;
    reads.push_back(read);
    die_reads[die].push_back(read);
    dsc_words.push_back(read_word(read));
    dsc_reads.push_back(read);
    return read;
  endfunction

  // ========================================================================
  // Command port and sequencer
  // ========================================================================

  always @(posedge core_clk) begin
    if (started && cmd_valid && cmd_ready)
      command(cmd_data, !chan_rst_n);
    cmd_ready <= int'($urandom_range(0, 99)) < cmd_ready_pct;
  end

  // An older read whose last completion was at the final step has ended
  // once a command names a younger read of its die (interface 6.3).
  function automatic read_c command_read(int die, logic [7:0] sb, logic [7:0] wl, int level);
    read_c head;
    while (die_reads[die].size() != 0) begin
      head = die_reads[die][0];
      if (head.sb == sb && head.wl == wl && head.level == level)
        return head;
      if (!head.final_done)
        break;
      if (head.last.uncertain)
        head.last.required = 1;
      head.ended = 1;
      void'(die_reads[die].pop_front());
    end

    // younger read issued first
    foreach (die_reads[die][i]) begin
      head = die_reads[die][i];
      if (head.sb == sb && head.wl == wl && head.level == level) begin
        if (!head.out_of_order)
          fail($sformatf("command for read %0d (die %0d, sb %0d) while the older read %0d of its die is in flight",
                         head.number, die, sb, die_reads[die][0].number));
        head.out_of_order = 1;
        return head;
      end
    end
    fail($sformatf("command for die %0d (sb %0d, wl %0d, level %0d) names no read of the die in flight",
                   die, sb, wl, level));
    return null;
  endfunction

  function automatic int command_step(read_c read, logic [55:0] offsets, bit retry);
    if (!read.estimated) begin
      fail($sformatf("command for read %0d (die %0d, sb %0d) before its lookup was answered", read.number, read.die, read.sb));
      return -1;
    end
    for (int step = 0; step <= STEP_COUNT; step++)
      if (read.allowed[step] && offsets == step_offsets(read.estimate, step) && retry == (step != 0))
        return step;
    fail($sformatf("command for read %0d (die %0d, sb %0d) has offsets %h and retry %0d, which fit no allowed step (mask %b) of estimate %h",
                   read.number, read.die, read.sb, offsets, retry, read.allowed[STEP_COUNT:0], read.estimate));
    return -1;
  endfunction

  // The sequencer drops a command that it takes while its channel reset is
  // asserted, and the read is issued again at the same step.
  function automatic void command(logic [79:0] data, bit dropped);
    int          die;
    int          step;
    read_c       read;
    completion_c item;

    last_activity_ns = $realtime;
    die = int'(data[61:59]);
    die_tag[die] = !die_tag[die];
    if (data[78] != die_tag[die])
      fail($sformatf("command for die %0d carries tag %0d, the same as the die's previous command", die, data[78]));

    read = command_read(die, data[69:62], data[77:70], int'(data[58:56]));
    if (read == null)
      return;
    step = command_step(read, data[55:0], data[79]);
    if (step < 0)
      return;

    // read stepped, its update sent
    if (read.last != null && read.last.uncertain && step == read.last.step + 1)
      read.last.required = 1;
    read.step = step;
    read.final_done = 0;
    command_count++;

    if (dropped) begin
      read.allowed = 1 << step;
      dropped_count++;
      return;
    end

    read.allowed = 0;
    item = new;
    item.number = command_count;
    item.read = read;
    item.tag = data[78];
    item.step = step;
    item.applied = offset_of(data[55:0], read.level);
    if (scripted[die].size() != 0) begin
      item.counts = scripted[die][0];
      scripted[die].delete(0);
    end else
      item.counts = random_counts();
    item.saturated = saturate_bins(item.counts);
    item.due_ns = $realtime + 2.0 * CHANNEL_HALF * $urandom_range(latency_min, latency_max);
    read.last = item;
    pending.push_back(item);
    die_commands[die]++;
  endfunction

  // ========================================================================
  // Completion port
  // ========================================================================

  int beat = 0;

  function automatic completion_c next_completion();
    completion_c item;
    foreach (pending[i])
      if (!hold[pending[i].read.die] && pending[i].due_ns <= $realtime) begin
        item = pending[i];
        pending.delete(i);
        return item;
      end
    return null;
  endfunction

  function automatic logic [63:0] beat_word(completion_c item, int number);
    logic [63:0] word;
    if (number != 0)
      return item.counts[64*(number - 1) +: 64];
    word = noise64();
    word[4:0] = {1'b0, item.tag, 3'(item.read.die)};
    return word;
  endfunction

  function automatic void make_uncertain(completion_c item);
    read_c read;
    item.uncertain = 1;
    open_at_reset++;
    read = item.read;
    if (read.last == item)
      read.allowed = (1 << item.step) | ((item.step < STEP_COUNT) ? (1 << (item.step + 1)) : 0);
  endfunction

  function automatic void deliver(completion_c item);
    item.delivered = 1;
    item.taken_ns = $realtime;
    delivered.push_back(item);
    die_delivered[item.read.die]++;
    if (item.step < STEP_COUNT)
      item.read.allowed = 1 << (item.step + 1);
    else
      item.read.final_done = 1;
    if (!chan_rst_n)
      make_uncertain(item);
  endfunction

  // The port stays open for two edges after the reset pin falls, so the
  // completion under way can still give a beat there before it is abandoned.
  always @(posedge chan_clk) begin
    if (started) begin
      if (cpl_valid && cpl_ready) begin
        last_activity_ns = $realtime;
        if (beat == 3) begin
          deliver(current);
          current = null;
          beat = 0;
        end else
          beat++;
      end

      if (!chan_rst_n) begin
        current = null;
        beat = 0;
        cpl_valid <= 0;
      end else begin
        if (current == null)
          current = next_completion();
        if (!cpl_valid || cpl_ready) begin
          if (current != null && int'($urandom_range(0, 99)) >= cpl_gap_pct) begin
            cpl_valid <= 1;
            cpl_data <= beat_word(current, beat);
          end else begin
            cpl_valid <= 0;
            cpl_data <= noise64();
          end
        end
      end
    end
  end

  // ========================================================================
  // Request network
  // ========================================================================

  logic [63:0] first_data;
  logic [33:0] first_side;
  bit          first_seen = 0;
  bit          tx_waiting = 0;
  logic [63:0] tx_held_data;
  logic [33:0] tx_held_side;

  function automatic bit header_matches(completion_c item, logic [33:0] side);
    read_c read;
    read = item.read;
    return side[2:0] == read.sb[2:0] && side[5] == read.sb[3] && side[13:6] == row_of(read)
        && int'(side[16:14]) == read.level && side[24:17] == 8'(item.applied);
  endfunction

  function automatic string origin(completion_c item);
    return (item == null) ? "of no completion taken" : $sformatf("of %s", describe(item));
  endfunction

  function automatic void check_update(logic [33:0] side, logic [63:0] data0, logic [63:0] data1);
    logic [127:0] saturated;
    completion_c  found;
    completion_c  low;
    completion_c  high;
    completion_c  item;

    update_count++;
    saturated = {data1, data0};
    foreach (delivered[i]) begin
      item = delivered[i];
      if (found == null && header_matches(item, side) && item.saturated == saturated)
        found = item;
      if (item.saturated[63:0] == data0)
        low = item;
      if (item.saturated[127:64] == data1)
        high = item;
    end

    if (found == null) begin
      fail($sformatf("update to %s is no one completion's: bins 0-7 (%s) are %s, bins 8-15 (%s) are %s",
                     header_text(side), bin_list(data0), origin(low), bin_list(data1), origin(high)));
      return;
    end
    if (found.matched) begin
      fail($sformatf("update of %s sent twice", describe(found)));
      return;
    end
    if (found.skipped)
      fail($sformatf("update of %s left after that of a younger completion of its die", describe(found)));
    found.matched = 1;

    // completion order per die
    foreach (delivered[i]) begin
      item = delivered[i];
      if (item == found)
        break;
      if (item.read.die != found.read.die || item.matched || item.skipped)
        continue;
      if (!item.uncertain || item.required)
        fail($sformatf("%s got no update before that of the younger %s", describe(item), describe(found)));
      item.skipped = 1;
    end
  endfunction

  function automatic void lookup(logic [63:0] data, logic [33:0] side);
    read_c   read;
    answer_c answer;
    int      place;

    lookup_count++;
    if (lookups.size() == 0) begin
      fail($sformatf("lookup %h with no read waiting for one", side));
      return;
    end
    read = lookups.pop_front();
    if (side[2:0] != read.sb[2:0] || side[5] != read.sb[3] || side[13:6] != row_of(read) || !side[3]
        || side[24:14] != 0 || side[27:25] != PART_ID || data != 0)
      fail($sformatf("lookup side %h data %h is not that of read %0d (die %0d, sb %0d, wl %0d)",
                     side, data, read.number, read.die, read.sb, read.wl));

    answer = new;
    answer.read = read;
    answer.entry = side[33:28];
    answer.data = noise64();
    answer.due = cycle + longint'($urandom_range(3, 12));
    place = answers.size();
    while (place > 0 && answers[place - 1].due > answer.due)
      place--;
    answers.insert(place, answer);
  endfunction

  function automatic void request_word(logic [63:0] data, logic [33:0] side);
    last_activity_ns = $realtime;

    // second beat of an update
    if (first_seen) begin
      first_seen = 0;
      if (!side[4] || !side[3] || {side[33:4], side[2:0]} != {first_side[33:4], first_side[2:0]})
        fail($sformatf("update beats disagree: beat 0 to %s, beat 1 kind %0d last %0d to %s",
                       header_text(first_side), side[4], side[3], header_text(side)));
      check_update(first_side, first_data, data);
      return;
    end

    // first beat of an update
    if (side[4]) begin
      if (side[3] || side[33:25] != 0)
        fail($sformatf("update beat 0 with side %h", side));
      first_seen = 1;
      first_data = data;
      first_side = side;
      return;
    end

    lookup(data, side);
  endfunction

  always @(posedge core_clk) begin
    if (started) begin
      if (tx_waiting && (!xreq_tx_valid || xreq_tx_data != tx_held_data || xreq_tx_side != tx_held_side))
        fail($sformatf("xreq_tx word %h side %h withdrawn or changed before it was taken", tx_held_data, tx_held_side));
      if (xreq_tx_valid && xreq_tx_ready)
        request_word(xreq_tx_data, xreq_tx_side);
      tx_waiting = xreq_tx_valid && !xreq_tx_ready;
      tx_held_data = xreq_tx_data;
      tx_held_side = xreq_tx_side;
      if (xrsp_tx_valid)
        fail("xrsp_tx_valid high, though no request was sent to this partition");
    end
    xreq_tx_ready <= !tx_stall && int'($urandom_range(0, 99)) < tx_ready_pct;
  end

  // ========================================================================
  // Response network
  // ========================================================================

  always @(posedge core_clk) begin
    if (started) begin
      if (xrsp_rx_valid && xrsp_rx_ready) begin
        last_activity_ns = $realtime;
        answer_now.read.estimate = answer_now.data[55:0];
        answer_now.read.estimated = 1;
        answer_now = null;
      end
      if (answer_now == null && answers.size() != 0 && answers[0].due <= cycle)
        answer_now = answers.pop_front();
      if (answer_now != null) begin
        xrsp_rx_valid <= 1;
        xrsp_rx_data <= answer_now.data;
        xrsp_rx_side <= answer_now.entry;
      end else begin
        xrsp_rx_valid <= 0;
        xrsp_rx_data <= noise64();
        xrsp_rx_side <= 6'($urandom);
      end
    end
  end

  // ========================================================================
  // Resets
  // ========================================================================

  function automatic bit near_edge();
    real now;
    now = $realtime;
    return now - core_last_edge < 0.02 || core_last_edge + core_period / 2.0 - now < 0.02
        || now - channel_last_edge < 0.02 || channel_next_edge - now < 0.02;
  endfunction

  task automatic clear_of_edges();
    while (near_edge())
      #0.011;
  endtask

  // Every completion without an update yet is open to the outcomes of
  // interface 1.2, and every read whose command was not answered is issued
  // again at the same step.
  function automatic void channel_reset_fell();
    reset_count++;
    pending.delete();
    foreach (delivered[i])
      if (!delivered[i].matched && !delivered[i].skipped && !delivered[i].uncertain)
        make_uncertain(delivered[i]);
    foreach (reads[i])
      if (reads[i].last != null && !reads[i].last.delivered)
        reads[i].allowed = 1 << reads[i].step;
  endfunction

  task automatic channel_reset(real length_ns);
    while (!chan_rst_n)
      @(posedge core_clk);
    clear_of_edges();
    chan_rst_n = 0;
    channel_reset_fell();
    #(length_ns);
    clear_of_edges();
    chan_rst_n = 1;
  endtask

  // Both pins low together clear the tag bits as well.
  task automatic power_up();
    int count;
    #30.0;
    clear_of_edges();
    core_rst_n = 1;
    chan_rst_n = 1;
    started = 1;
    count = 0;
    while (dsc_ready !== 1'b1) begin
      @(posedge core_clk);
      count++;
      if (count > SWEEP_LIMIT) begin
        fail($sformatf("dsc_ready still low %0d cycles after the core reset", count));
        report();
      end
    end
  endtask

  // ========================================================================
  // Waits and the end of a run
  // ========================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
    #0.1;
  endtask

  // A lookup of die 1 waits in xreq_tx with the port closed
  task automatic stall_behind_lookup();
    tx_stall = 1;
    wait_cycles(2);
    void'(add_read(1, 8'd9, 8'd16, 1));
    while (!xreq_tx_valid)
      @(posedge core_clk);
    wait_cycles(2);
  endtask

  task automatic wait_commands(int die, int count);
    while (die_commands[die] < count)
      @(posedge core_clk);
    #0.1;
  endtask

  task automatic wait_delivered(int die, int count);
    while (die_delivered[die] < count)
      @(posedge core_clk);
    #0.1;
  endtask

  function automatic bit reads_done();
    foreach (reads[i])
      if (!reads[i].final_done && !reads[i].ended)
        return 0;
    return 1;
  endfunction

  function automatic bit settled();
    if (dsc_words.size() != 0 || lookups.size() != 0 || answers.size() != 0 || answer_now != null)
      return 0;
    if (pending.size() != 0 || current != null || !chan_rst_n)
      return 0;
    return $realtime - last_activity_ns > QUIET_CYCLES * core_period;
  endfunction

  task automatic finish_run();
    completion_c item;
    while (!settled())
      @(posedge core_clk);

    if (first_seen)
      fail($sformatf("update to %s sent its first beat only", header_text(first_side)));
    foreach (reads[i])
      if (!reads[i].final_done && !reads[i].ended)
        fail($sformatf("read %0d (die %0d, sb %0d) never ended, last at step %0d", reads[i].number, reads[i].die, reads[i].sb, reads[i].step));
      else if (!reads[i].last.matched)
        fail($sformatf("read %0d ended without an update of its last %s", reads[i].number, describe(reads[i].last)));
    foreach (delivered[i]) begin
      item = delivered[i];
      if (!item.matched && (item.required || (!item.uncertain && !item.skipped)))
        fail($sformatf("%s, taken at %0.3f ns, got no update", describe(item), item.taken_ns));
    end
    report();
  endtask

  // ========================================================================
  // Tests
  // ========================================================================

  // Bins 255 and above stand for 255, as the update carries them saturated.
  task automatic test_joined();
    int          first_values [16] = '{4095, 300, 255, 1, 1000, 1, 1, 256, 3, 2047, 1, 3, 3, 254, 3, 511};
    int          second_values [16] = '{3, 254, 3000, 1, 255, 4, 700, 3, 4095, 4, 3, 0, 256, 1234, 254, 1};
    read_c       read;
    completion_c first;
    completion_c second;

    configure();
    scripted[0].push_back(pack_counts(first_values));
    scripted[0].push_back(pack_counts(second_values));
    hold[0] = 1;
    read = add_read(0, 8'd140, 8'd224, 3);
    wait_commands(0, 1);

    stall_behind_lookup();

    // first completion, its update held behind the lookup
    hold[0] = 0;
    wait_delivered(0, 1);
    hold[0] = 1;
    first = read.last;
    wait_cycles(20);
    expect_that(first.delivered && !first.matched && tx_stall, "first completion taken, update not yet sent");

    channel_reset(RESET_NS);

    // reissued at the same step, completed before the port opens
    wait_commands(0, 2);
    second = read.last;
    expect_that(second.step == first.step && second.tag != first.tag, "read issued again at its step with the inverse tag");
    hold[0] = 0;
    wait_delivered(0, 2);
    wait_cycles(20);
    expect_that(second.delivered && !second.matched, "second completion taken before xreq_tx_ready rises");

    tx_stall = 0;
    finish_run();
  endtask

  task automatic test_owners();
    read_c       far;
    read_c       near;
    completion_c waiting;
    completion_c reissued;

    configure();
    hold[7] = 1;
    hold[0] = 1;
    far = add_read(7, 8'd167, 8'd48, 5);
    near = add_read(0, 8'd156, 8'd92, 2);
    wait_commands(7, 1);
    wait_commands(0, 1);

    stall_behind_lookup();

    // die 7 completes, die 0 does not
    hold[7] = 0;
    wait_delivered(7, 1);
    hold[7] = 1;
    waiting = far.last;
    wait_cycles(20);
    expect_that(waiting.delivered && !waiting.matched && !near.last.delivered,
                "die 7 completion taken with its update held, die 0 read outstanding");

    channel_reset(RESET_NS);

    // die 0 is reissued and completes first
    wait_commands(7, 2);
    wait_commands(0, 2);
    reissued = near.last;
    hold[0] = 0;
    wait_delivered(0, 1);
    wait_cycles(20);
    expect_that(reissued.delivered && !reissued.matched && !far.last.delivered,
                "reissued die 0 completion taken before die 7's second");

    tx_stall = 0;
    hold[7] = 0;
    finish_run();
  endtask

  // The reissued read takes a new applied offset while the second beat of
  // its held update waits, and the update must still carry its own header.
  task automatic test_table();
    read_c       read;
    completion_c first;
    completion_c second;
    int          index;
    int          applied;

    configure();
    hold[0] = 1;
    read = add_read(0, 8'd180, 8'd112, 4);
    wait_commands(0, 1);

    // step 0 completes, read issued at step 1
    hold[0] = 0;
    wait_delivered(0, 1);
    hold[0] = 1;
    wait_commands(0, 2);
    expect_that(read.last.step == 1, "read issued again at step 1");

    stall_behind_lookup();

    // step 1 completion, its update held behind the lookup
    hold[0] = 0;
    wait_delivered(0, 2);
    hold[0] = 1;
    first = read.last;
    wait_cycles(20);
    expect_that(first.delivered && !first.matched && tx_stall, "step 1 completion taken, update not yet sent");

    // Step 1 is rewritten with its deltas negated while the channel reset
    // holds the read back, so its next command is formed after the write
    // and its applied offset differs even when saturated.
    index = first.step - 1;
    fork
      channel_reset(RESET_NS);
      begin
        wait_cycles(4);
        dsc_words.push_back(step_word(index, step_deltas(index, -1)));
        dsc_reads.push_back(null);
        while (dsc_words.size() != 0)
          @(posedge core_clk);
        expect_that(!chan_rst_n, "table write taken during the channel reset");
      end
    join

    // reissued at step 1 with the new deltas, update still held
    wait_commands(0, 3);
    second = read.last;
    applied = saturate8(offset_of(read.estimate, read.level) - delta(index, read.level));
    expect_that(second.step == first.step && second.applied == applied && applied != first.applied,
                $sformatf("read issued again at step 1 with applied offset %0d after %0d", applied, first.applied));
    expect_that(!first.matched && tx_stall, "reissued command taken while the held update waits");

    // reissued read completes before the port opens
    hold[0] = 0;
    wait_delivered(0, 3);
    wait_cycles(20);
    expect_that(second.delivered && !second.matched, "reissued completion taken before xreq_tx_ready rises");

    // held update leaves first
    tx_stall = 0;
    wait_cycles(20);
    expect_that(first.matched, "update of the step 1 completion sent once the port opens");
    finish_run();
  endtask

  // Stalls with channel resets
  task automatic test_stalls();
    int          read_total;
    int          stall_cycles;
    int          reset_delay;
    real         reset_length;
    bit          used [bit [15:0]];
    logic [7:0]  sb;
    logic [7:0]  wl;

    latency_min = 2;
    latency_max = 10;
    cmd_ready_pct = 80;
    tx_ready_pct = 80;
    dsc_gap_pct = 30;
    cpl_gap_pct = 10;
    read_total = 28;

    configure();
    for (int i = 0; i < read_total; i++) begin
      do begin
        sb = 8'($urandom);
        wl = 8'($urandom);
      end while (sb[2:0] == PART_ID || used.exists({sb, wl}));
      used[{sb, wl}] = 1;
      void'(add_read(int'($urandom_range(0, 7)), sb, wl, int'($urandom_range(0, 6))));
    end

    while (!reads_done()) begin
      wait_cycles(int'($urandom_range(20, 150)));
      stall_cycles = int'($urandom_range(10, 120));
      tx_stall = 1;
      if ($urandom_range(0, 99) < 75) begin
        reset_delay = int'($urandom_range(0, stall_cycles / 2));
        reset_length = RESET_NS + 0.1 * $urandom_range(0, 100);
        fork
          begin
            wait_cycles(reset_delay);
            channel_reset(reset_length);
          end
        join_none
      end
      wait_cycles(stall_cycles);
      tx_stall = 0;
    end

    finish_run();
  endtask

  // ========================================================================
  // Run
  // ========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);

    power_up();
    case (test_name)
      "joined": test_joined();
      "owners": test_owners();
      "table": test_table();
      "stalls": test_stalls();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        report();
      end
    endcase
  end

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    report();
  end

endmodule
