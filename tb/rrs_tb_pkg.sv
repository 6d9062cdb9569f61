// ==========================================================================
// rrs_tb_pkg.sv -- bench scoreboard and reference rules
// ==========================================================================

`timescale 1ns/1ps

package rrs_tb_pkg;

  // ------------------------------------------------------------------------
  // Bench constants
  // ------------------------------------------------------------------------

  // Completions are offered this many channel cycles after the command
  // handshake. With four beats per completion, eight dies per channel cycle
  // in about 26 channel cycles, well inside the 32 that keep the bus busy.
  localparam int  DIE_LATENCY     = 12;

  localparam int  DESC_TO_CMD     = 13;
  localparam int  DESC_TO_CMD_HAZ = 16;
  localparam int  FIXED_STAGES    = 5;
  localparam int  ROUND_TRIP_MAX  = 11;
  localparam int  SWEEP_CYCLES    = 256;
  localparam int  QUEUE_DEPTH     = 16;

  // An update whose completion ended this long before a descriptor is taken
  // must be seen by that descriptor's lookup. Anything later may or may not.
  localparam real SETTLE_NS       = 80.0;

  // A channel reset this soon after a completion leaves its outcome open.
  // A core reset never does, because completions are drained through it.
  // Runs that hold updates back in the crossbar set a longer time.
  localparam real UNCERTAIN_NS    = 40.0;

  // Rows change owner channel only after this quiet time.
  localparam real ROW_REUSE_NS    = 100.0;

  // Edges of a port's clock counted from a reset pin change, in zero-delay
  // simulation. A port can still transfer at the first two edges after the
  // pin falls. After the pin rises, its first transfer is at the edge
  // given, when the logic behind it has work.
  localparam int  PORT_OPEN_EDGES = 2;
  localparam int  DESC_FIRST_EDGE = 261;
  localparam int  CMD_FIRST_EDGE  = 5;
  localparam int  CPL_FIRST_EDGE  = 6;

  // At power-up an output may close after either of its stated edges, 2 or
  // 3, even in zero-delay simulation. It must be low after this edge.
  localparam int  POWER_UP_EDGES  = 3;

  // ------------------------------------------------------------------------
  // Estimate arithmetic
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic [127:0] hist;
    logic [7:0]   conf;
    logic [55:0]  offsets;
  } row_state_t;

  function automatic int saturate8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic int offset_of(logic [55:0] word, int level);
    logic [7:0] field;
    field = word[8*level +: 8];
    return int'($signed(field));
  endfunction

  function automatic logic [55:0] retry_offsets(logic [55:0] estimate, logic [55:0] deltas);
    logic [55:0] result;
    for (int k = 0; k < 7; k++)
      result[8*k +: 8] = 8'(saturate8(offset_of(estimate, k) + offset_of(deltas, k)));
    return result;
  endfunction

  function automatic logic [127:0] saturate_bins(logic [191:0] bin_counts);
    logic [127:0] result;
    for (int i = 0; i < 16; i++)
      result[8*i +: 8] = (bin_counts[12*i +: 12] > 255) ? 8'd255 : bin_counts[12*i +: 8];
    return result;
  endfunction

  function automatic row_state_t apply_update(row_state_t row, int level, int applied, logic [127:0] counts);
    row_state_t next;
    int         low;
    int         valley;
    int         old_offset;
    int         diff;
    int         decayed;
    int         high_count;
    int         low_count;

    next = row;

    // valley of the returned counts
    low = 0;
    for (int i = 1; i < 16; i++)
      if (counts[8*i +: 8] < counts[8*low +: 8])
        low = i;
    valley = saturate8(applied + 2 * (low - 8));

    // blend, with the confidence held before the update
    old_offset = offset_of(row.offsets, level);
    diff = valley - old_offset;
    if (row.conf >= 128)
      next.offsets[8*level +: 8] = 8'(old_offset + (diff >>> 2));
    else
      next.offsets[8*level +: 8] = 8'(old_offset + (diff >>> 1));

    // decay and confidence
    high_count = 0;
    low_count = 255;
    for (int i = 0; i < 16; i++) begin
      decayed = int'(row.hist[8*i +: 8]) - int'(row.hist[8*i +: 8] >> 2) + int'(counts[8*i +: 8] >> 2);
      next.hist[8*i +: 8] = 8'(decayed);
      if (decayed > high_count)
        high_count = decayed;
      if (decayed < low_count)
        low_count = decayed;
    end
    next.conf = 8'(high_count - low_count);
    return next;
  endfunction

  // ------------------------------------------------------------------------
  // Word formats
  // ------------------------------------------------------------------------

  function automatic logic [63:0] read_word(int channel, int die, int sb, int wl, int level);
    return {2'b00, 3'(channel), 3'(die), 8'(sb), 8'(wl), 3'(level), 37'd0};
  endfunction

  function automatic logic [63:0] step_word(int index, logic [55:0] deltas);
    return {2'b01, 2'b00, 4'(index), deltas};
  endfunction

  function automatic logic [63:0] count_word(int count);
    return {2'b01, 2'b01, 4'd0, 51'd0, 5'(count)};
  endfunction

  function automatic bit malformed_word(logic [63:0] word);
    case (word[63:62])
      2'b00:   return (word[39:37] == 3'd7) || (word[36:0] != 37'd0);
      2'b01:   begin
                 if (word[61:60] == 2'b00)
                   return 0;
                 if (word[61:60] == 2'b01)
                   return (word[59:56] != 4'd0) || (word[55:5] != 51'd0) || (word[4:0] > 5'd16);
                 return 1;
               end
      default: return 1;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Bench objects
  // ------------------------------------------------------------------------

  class read_c;
    int           id;
    int           channel;
    int           die;
    int           sb;
    int           wl;
    int           level;
    int           row;
    int           pass_step = 0;
    bit           hold;
    int           hold_beat = -1;
    bit           check_estimate = 1;
    int           step;
    bit           estimate_known;
    logic [55:0]  estimate;
    logic [55:0]  applied;
    real          desc_ns;
    longint       desc_edge = -1;
    longint       first_edge = -1;
    real          first_ns = -1.0;
    int           version;
    int           commands;
    int           dropped;
    int           abandoned;
    int           completions;
    int           delivered_steps[$];
    int           delivered_applied[$];
    logic [127:0] delivered_counts[$];
    longint       command_edges[$];
    bit           tags[$];
    int           options[$];
    bit           fixed_bins;
    logic [191:0] bin_counts;
    logic [191:0] later_bins;
    bit           later_distinct;
    bit           ended;

    function new(int id, int channel, int die, int sb, int wl, int level);
      this.id = id;
      this.channel = channel;
      this.die = die;
      this.sb = sb;
      this.wl = wl;
      this.level = level;
      this.row = (sb << 4) | (wl >> 4);
    endfunction

    function logic [63:0] word();
      return read_word(channel, die, sb, wl, level);
    endfunction

    // transfer to transfer, with the command taken as soon as it is offered
    function int latency();
      return int'(first_edge - desc_edge);
    endfunction
  endclass

  class die_c;
    bit    outstanding;
    bit    tag;
    bit    tag_open;
    bit    stale;
    real   cleared_ns = -1.0e9;
    int    live;
    read_c queue[$];
    read_c accepted_read;
    real   accepted_ns;
    int    accepted_step;
    bit    accepted_end;
  endclass

  class row_c;
    row_state_t states[$];
    real        times[$];
    int         sources[$];
    bit         unknown;
    int         owner = -1;
    int         live;
    real        quiet_ns = -1.0e9;

    function new();
      states.push_back('0);
    endfunction

    function row_state_t last();
      return states[states.size() - 1];
    endfunction
  endclass

  class table_c;
    logic [55:0] steps [16];
    int          count;
    real         ns;

    function table_c copy(real ns);
      table_c other = new;
      other.steps = steps;
      other.count = count;
      other.ns = ns;
      return other;
    endfunction
  endclass

  class completion_c;
    int           die;
    bit           tag;
    bit           pass;
    logic [191:0] bin_counts;
    logic [58:0]  junk;
    real          due_ns;
    read_c        read;
    int           step;
    int           applied;
    bit           done;
    real          beat0_ns;
    real          end_ns;
  endclass

  // ------------------------------------------------------------------------
  // Channel sequencer model
  // ------------------------------------------------------------------------

  class sequencer_c;
    int          channel;
    completion_c queue[$];
    completion_c current;
    completion_c early;
    int          beat;
    real         beat0_ns = -1.0;
    bit          first_ready_seen;
    bit          first_access;
    int          gap_pct;
    int          ready_pct = 100;
    bit          stop_ready;

    function new(int channel);
      this.channel = channel;
    endfunction

    function void abandon();
      foreach (queue[i])
        if (queue[i].read != null)
          queue[i].read.abandoned++;
      if (current != null && current.read != null)
        current.read.abandoned++;
      queue.delete();
      current = early;
      early = null;
      beat = 0;
    endfunction

    function void push(completion_c item);
      queue.push_back(item);
    endfunction

    function bit busy();
      return (current != null) || (queue.size() != 0);
    endfunction

    // next completion whose die latency has passed and that is not held back
    function void pick(real now_ns);
      if (current != null)
        return;
      foreach (queue[i])
        if (queue[i].due_ns <= now_ns && !(queue[i].read != null && queue[i].read.hold)) begin
          current = queue[i];
          queue.delete(i);
          beat = 0;
          return;
        end
    endfunction

    function logic [63:0] beat_data();
      case (beat)
        0:       return {current.junk, current.pass, current.tag, 3'(current.die)};
        1:       return current.bin_counts[63:0];
        2:       return current.bin_counts[127:64];
        default: return current.bin_counts[191:128];
      endcase
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  class scoreboard_c;
    int       errors;
    int       verbose;
    die_c     dies [64];
    row_c     rows [int];
    table_c   versions[$];
    int       floor_version [8];
    int       table_version [8];
    int       table_grace [8];
    longint   commands [8];
    longint   total_commands;
    longint   dropped_commands;
    int       accepted;
    int       dropped;
    int       malformed;
    int       finished;
    int       estimates_checked;
    int       estimates_nonzero;
    int       reads_taken;
    int       next_id;
    real      now_ns;
    real      uncertain_ns = UNCERTAIN_NS;

    function new();
      table_c blank = new;
      foreach (dies[i])
        dies[i] = new;
      foreach (blank.steps[i])
        blank.steps[i] = '0;
      versions.push_back(blank);
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 50)
        $display("ERROR %0.3f ns: %s", now_ns, text);
    endfunction

    function void note(string text);
      if (verbose)
        $display("%0.3f ns: %s", now_ns, text);
    endfunction

    function die_c die_of(int channel, int die);
      return dies[channel * 8 + die];
    endfunction

    function row_c row_of(int row);
      if (!rows.exists(row))
        rows[row] = new;
      return rows[row];
    endfunction

    function int last_version(real ns);
      int v = 0;
      foreach (versions[i])
        if (versions[i].ns < ns)
          v = i;
      return v;
    endfunction

    // ---------------------------------------------------------------- reads

    function read_c new_read(int channel, int die, int sb, int wl, int level);
      read_c read = new(next_id, channel, die, sb, wl, level);
      row_c row = row_of(read.row);
      next_id++;
      die_of(channel, die).live++;
      row.live++;
      row.owner = channel;
      return read;
    endfunction

    function void finish(read_c read, real ns);
      row_c row = row_of(read.row);
      read.ended = 1;
      die_of(read.channel, read.die).live--;
      row.live--;
      row.quiet_ns = ns;
      if (row.live == 0)
        row.owner = -1;
      finished++;
    endfunction

    // a row that a new read of this channel may use
    function bit row_free(int channel, int row_index, real ns);
      row_c row;
      if (!rows.exists(row_index))
        return 1;
      row = rows[row_index];
      if (row.unknown)
        return 0;
      if (row.owner == channel)
        return 1;
      return (row.live == 0) && (ns - row.quiet_ns > ROW_REUSE_NS);
    endfunction

    function int live_reads();
      int total = 0;
      foreach (dies[i])
        total += dies[i].live;
      return total;
    endfunction

    // ---------------------------------------------------------- descriptors

    function void descriptor(logic [63:0] word, read_c read, real ns, longint edge_index);
      table_c next;
      die_c   target;
      int     channel;
      int     die;
      now_ns = ns;
      if (malformed_word(word)) begin
        malformed++;
        if (read != null)
          fail($sformatf("bench sent read %0d as a malformed word", read.id));
        return;
      end
      if (word[63:62] == 2'b01) begin
        next = versions[versions.size() - 1].copy(ns);
        if (word[61:60] == 2'b00)
          next.steps[word[59:56]] = word[55:0];
        else
          next.count = int'(word[4:0]);
        versions.push_back(next);
        note($sformatf("configuration %h, version %0d", word, versions.size() - 1));
        return;
      end
      channel = int'(word[61:59]);
      die = int'(word[58:56]);
      if (read == null || read.word() != word) begin
        fail($sformatf("read descriptor %h has no matching bench read", word));
        return;
      end
      read.desc_ns = ns;
      read.desc_edge = edge_index;
      read.version = versions.size() - 1;
      reads_taken++;
      target = die_of(channel, die);
      target.queue.push_back(read);
      note($sformatf("read %0d taken: channel %0d die %0d sb %0d wl %0d level %0d",
                     read.id, channel, die, read.sb, read.wl, read.level));
    endfunction

    // ---------------------------------------------------- table acceptance

    // Once a partition is known to have accepted a table write, every
    // command it forms uses it. Up to three commands formed before the
    // write can still wait in the partition, so the table binds from the
    // fourth command at the port after that point.
    function void table_accepted(int channel, int version);
      table_version[channel] = version;
      table_grace[channel] = 3;
    endfunction

    function void table_count(int channel);
      if (table_version[channel] <= floor_version[channel])
        return;
      if (table_grace[channel] == 0)
        floor_version[channel] = table_version[channel];
      else
        table_grace[channel]--;
    endfunction

    // ------------------------------------------------------------- commands

    function bit estimate_allowed(read_c read, logic [55:0] offsets, real present_ns);
      row_c row = row_of(read.row);
      int   first = 0;
      if (row.unknown || !read.check_estimate)
        return 1;
      for (int j = 1; j < row.states.size(); j++)
        if (row.times[j - 1] <= read.desc_ns - SETTLE_NS)
          first = j;
      for (int j = first; j < row.states.size(); j++) begin
        if (j > 0 && row.times[j - 1] >= present_ns)
          break;
        if (row.states[j].offsets == offsets) begin
          estimates_checked++;
          if (offsets != '0)
            estimates_nonzero++;
          return 1;
        end
      end
      return 0;
    endfunction

    function string expected_text(read_c read, int step, bit tag);
      return $sformatf("read %0d step %0d: die %0d sb %0d wl %0d level %0d tag %0d retry %0d estimate %h",
                       read.id, step, read.die, read.sb, read.wl, read.level, tag, step != 0,
                       read.estimate_known ? read.estimate : 56'hx);
    endfunction

    function bit command_matches(read_c read, int step, logic [79:0] data, bit tag, real present_ns);
      int channel = read.channel;
      bit found;
      if (int'(data[69:62]) != read.sb || int'(data[77:70]) != read.wl || int'(data[58:56]) != read.level)
        return 0;
      if (data[78] != tag || data[79] != (step != 0))
        return 0;
      if (step == 0) begin
        if (read.estimate_known)
          return data[55:0] == read.estimate;
        return estimate_allowed(read, data[55:0], present_ns);
      end
      if (!read.estimate_known || step > 16)
        return 0;
      found = 0;
      for (int v = floor_version[channel]; v <= last_version(present_ns); v++)
        if (retry_offsets(read.estimate, versions[v].steps[step - 1]) == data[55:0])
          found = 1;
      return found;
    endfunction

    // a younger read of the die that the command's fields name
    function read_c younger_read(die_c die, logic [79:0] data);
      int first = 1;
      foreach (die.queue[0].options[i])
        if (die.queue[0].options[i] < 0)
          first = 2;
      for (int i = first; i < die.queue.size(); i++)
        if (int'(data[69:62]) == die.queue[i].sb && int'(data[77:70]) == die.queue[i].wl
            && int'(data[58:56]) == die.queue[i].level)
          return die.queue[i];
      return null;
    endfunction

    // A dropped command was taken while the channel reset was asserted. The
    // partition has recorded it, so it inverts the die's tag, but the
    // sequencer never serves it.
    function read_c command(int channel, logic [79:0] data, real present_ns, longint present_edge,
                            real ns, bit taken_in_reset, output int step);
      die_c  die = die_of(channel, int'(data[61:59]));
      read_c head;
      read_c younger;
      read_c choice_read[$];
      int    choice_step[$];
      int    pick;
      bit    tag = die.tag_open ? data[78] : !die.tag;
      read_c read;

      now_ns = ns;
      step = 0;
      table_count(channel);
      if (taken_in_reset)
        dropped_commands++;
      else begin
        commands[channel]++;
        total_commands++;
      end
      if (die.outstanding)
        fail($sformatf("channel %0d die %0d got command %h while a read is outstanding%s",
                       channel, data[61:59], data, die.stale ? " (stale after core reset)" : ""));
      if (die.queue.size() == 0) begin
        fail($sformatf("channel %0d: unexpected command %h, die %0d has no read", channel, data, data[61:59]));
        return null;
      end

      // possible reads and steps
      head = die.queue[0];
      if (head.options.size() == 0) begin
        choice_read.push_back(head);
        choice_step.push_back(head.step);
      end else
        foreach (head.options[i])
          if (head.options[i] >= 0) begin
            choice_read.push_back(head);
            choice_step.push_back(head.options[i]);
          end else if (die.queue.size() > 1) begin
            choice_read.push_back(die.queue[1]);
            choice_step.push_back(die.queue[1].step);
          end

      pick = -1;
      foreach (choice_read[i])
        if (pick < 0 && command_matches(choice_read[i], choice_step[i], data, tag, present_ns))
          pick = i;

      // Reads of one die are issued in the order in which they were taken,
      // each after the older one has ended
      if (pick < 0) begin
        younger = younger_read(die, data);
        if (younger != null)
          fail($sformatf("channel %0d die %0d: command %h is for read %0d, issued before the older read %0d has ended",
                         channel, data[61:59], data, younger.id, head.id));
        else
          fail($sformatf("channel %0d command %h, expected %s", channel, data,
                         expected_text(choice_read[0], choice_step[0], tag)));
        pick = 0;
      end
      read = choice_read[pick];
      step = choice_step[pick];

      // commit
      if (read != head) begin
        void'(die.queue.pop_front());
        finish(head, ns);
      end
      read.options.delete();
      read.step = step;
      if (!read.estimate_known) begin
        read.estimate = data[55:0];
        read.estimate_known = 1;
      end
      if (taken_in_reset) begin
        read.dropped++;
        die.tag = tag;
        note($sformatf("channel %0d command %h for read %0d step %0d dropped in channel reset",
                       channel, data, read.id, step));
        return read;
      end
      if (read.first_edge < 0) begin
        read.first_edge = present_edge;
        read.first_ns = ns;
        if (read.version > floor_version[channel])
          floor_version[channel] = read.version;
      end
      read.applied = data[55:0];
      read.commands++;
      read.command_edges.push_back(present_edge);
      read.tags.push_back(tag);
      die.outstanding = 1;
      die.tag = tag;
      die.tag_open = 0;
      die.accepted_read = null;
      note($sformatf("channel %0d command %h for read %0d step %0d", channel, data, read.id, step));
      return read;
    endfunction

    // ---------------------------------------------------------- completions

    function void completion(int channel, int die_index, bit tag, bit pass, logic [191:0] bin_counts, real ns);
      die_c         die = die_of(channel, die_index);
      read_c        read;
      row_c         row;
      logic [127:0] counts;
      int           low;
      int           high;
      now_ns = ns;
      if (!die.outstanding) begin
        dropped++;
        note($sformatf("channel %0d die %0d completion dropped, nothing outstanding", channel, die_index));
        return;
      end
      if (die.stale) begin
        die.outstanding = 0;
        die.stale = 0;
        die.cleared_ns = ns;
        dropped++;
        note($sformatf("channel %0d die %0d stale completion dropped", channel, die_index));
        return;
      end
      if (tag != die.tag) begin
        dropped++;
        note($sformatf("channel %0d die %0d completion with old tag dropped", channel, die_index));
        return;
      end

      accepted++;
      die.outstanding = 0;
      die.cleared_ns = ns;
      read = die.queue[0];
      die.accepted_read = read;
      die.accepted_ns = ns;
      die.accepted_step = read.step;

      // update of the owning row
      row = row_of(read.row);
      counts = saturate_bins(bin_counts);
      for (int j = 0; j < row.times.size(); j++)
        if (row.sources[j] != channel && row.times[j] > ns - SETTLE_NS)
          row.unknown = 1;
      row.states.push_back(apply_update(row.last(), read.level, offset_of(read.applied, read.level), counts));
      row.times.push_back(ns);
      row.sources.push_back(channel);
      row.quiet_ns = ns;

      // end or retry, over the tables that the partition may hold
      low = 0;
      high = 0;
      for (int v = floor_version[channel]; v <= last_version(ns); v++)
        if (read.step >= versions[v].count)
          high++;
        else
          low++;
      die.accepted_end = 0;
      if (pass || low == 0) begin
        void'(die.queue.pop_front());
        finish(read, ns);
        die.accepted_end = 1;
        note($sformatf("read %0d ends at step %0d", read.id, read.step));
      end else if (high == 0)
        read.step++;
      else begin
        read.options.delete();
        read.options.push_back(read.step + 1);
        read.options.push_back(-1);
      end
    endfunction

    // --------------------------------------------------------------- resets

    function void core_reset(real ns);
      table_c blank;
      now_ns = ns;
      foreach (dies[i]) begin
        while (dies[i].queue.size() != 0)
          finish(dies[i].queue.pop_front(), ns);
        if (dies[i].outstanding)
          dies[i].stale = 1;
        dies[i].accepted_read = null;
      end
      foreach (rows[r]) begin
        rows[r].states.delete();
        rows[r].states.push_back('0);
        rows[r].times.delete();
        rows[r].sources.delete();
        rows[r].unknown = 0;
      end
      blank = versions[0].copy(ns);
      foreach (blank.steps[i])
        blank.steps[i] = '0;
      blank.count = 0;
      versions.push_back(blank);
      foreach (floor_version[p])
        floor_version[p] = versions.size() - 1;
    endfunction

    function void channel_reset(int channel, real ns);
      die_c  die;
      read_c read;
      now_ns = ns;
      for (int d = 0; d < 8; d++) begin
        die = die_of(channel, d);

        // a completion taken just before the reset may still be flushed
        read = die.accepted_read;
        if (read != null && ns - die.accepted_ns < uncertain_ns) begin
          if (die.accepted_end) begin
            read.ended = 0;
            finished--;
            die.live++;
            row_of(read.row).live++;
            die.queue.push_front(read);
            read.options.delete();
            read.options.push_back(die.accepted_step);
            read.options.push_back(-1);
          end else if (read.options.size() != 0)
            read.options.push_front(die.accepted_step);
          else begin
            read.options.push_back(die.accepted_step);
            read.options.push_back(read.step);
          end
          row_of(read.row).unknown = 1;
          note($sformatf("read %0d: completion before channel %0d reset may be flushed", read.id, channel));
        end
        die.accepted_read = null;
        die.outstanding = 0;
        die.stale = 0;
      end
    endfunction

    // The tag bits are cleared only while both resets are asserted. A short
    // overlap may or may not clear them, so the next command of each die
    // may carry either tag, until an overlap as long as a core reset's
    // minimum shows that they are clear.
    function void both_resets(int channel, real ns);
      now_ns = ns;
      for (int d = 0; d < 8; d++)
        die_of(channel, d).tag_open = 1;
    endfunction

    function void clear_tags(int channel, real ns);
      now_ns = ns;
      for (int d = 0; d < 8; d++) begin
        die_of(channel, d).tag = 0;
        die_of(channel, d).tag_open = 0;
      end
    endfunction

    // ---------------------------------------------------------------- drain

    // reads whose last completion might have ended them are closed here
    function void settle_options(real ns);
      foreach (dies[i])
        if (dies[i].queue.size() != 0 && !dies[i].outstanding)
          foreach (dies[i].queue[0].options[k])
            if (dies[i].queue[0].options[k] < 0) begin
              finish(dies[i].queue.pop_front(), ns);
              break;
            end
    endfunction

    function int pending_reads();
      int total = 0;
      foreach (dies[i])
        total += dies[i].queue.size();
      return total;
    endfunction
  endclass

endpackage
