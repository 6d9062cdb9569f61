// ==========================================================================
// rrs_cpl_cdc.sv -- completion receive FIFO and beat assembly
// ==========================================================================

module rrs_cpl_cdc (
  // Channel side
  input  logic         chan_clk,
  input  logic         chan_gclk,
  input  logic         chan_rst_n,
  input  logic         chan_rst_late_n,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [63:0]  cpl_data,
  output logic         chan_work,

  // Core side
  input  logic         core_clk,
  input  logic         core_gclk,
  input  logic         core_rst_n,
  input  logic         core_rst_late_n,
  input  logic         chan_rst_core_n,
  output logic         done_valid,
  input  logic         done_retire,
  input  logic         done_bins_held,
  output logic [2:0]   done_die,
  output logic         done_tag,
  output logic         done_pass,
  output logic [127:0] done_bins,
  output logic         free_valid,
  output logic [2:0]   free_die,
  output logic         core_work
);

  function automatic logic [3:0] gray_to_bin(input logic [3:0] gray);
    gray_to_bin[3] = gray[3];
    gray_to_bin[2] = gray[3] ^ gray[2];
    gray_to_bin[1] = gray[3] ^ gray[2] ^ gray[1];
    gray_to_bin[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  logic [68:0] fifo [8];
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_next;
  logic [3:0]  write_bin;
  logic [3:0]  write_bin_next;
  logic [3:0]  read_gray_sync;
  logic [1:0]  beat;
  logic [2:0]  chan_die;
  logic [2:0]  word_die_in;
  logic        push;
  logic        full_next;
  logic        ready_next;
  logic        ready_idle;
  logic [3:0]  read_gray;
  logic [3:0]  read_bin;
  logic [3:0]  read_bin_next;
  logic [3:0]  write_gray_sync;
  logic        core_flush;
  logic        core_drain;
  logic        empty;
  logic        pop;
  logic [68:0] word;
  logic [1:0]  word_beat;
  logic [2:0]  word_die;
  logic        word_last;

  // ------------------------------------------------------------------------
  // Channel side: beat framing and FIFO write
  // ------------------------------------------------------------------------

  rrs_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk (chan_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // The port's ready is gated by chan_rst_n, so writes equal transfers
  assign push = cpl_valid & cpl_ready & chan_rst_n & chan_rst_late_n;

  assign write_bin       = gray_to_bin(write_gray);
  assign write_bin_next  = write_bin + 4'(push);
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full_next       = write_gray_next == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign ready_next      = chan_rst_late_n & ~full_next;

  // The write pointer clears in a channel reset. The core side is already
  // following it when a cleared bit has passed the synchronizer, so a jump
  // of several Gray bits is never popped. The pointer then holds until the
  // late view releases.
  always_ff @(posedge chan_gclk) begin
    if (!chan_rst_n) begin
      write_gray <= 4'd0;
    end else if (chan_rst_late_n) begin
      write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge chan_gclk) begin
    if (!chan_rst_n) begin
      beat      <= 2'd0;
      cpl_ready <= 1'b0;
    end else begin
      beat      <= beat + 2'(push);
      cpl_ready <= ready_next;
    end
  end

  // Every beat carries the die of its completion, so that a beat 3 seen
  // without its beat 0 can still free the die.
  assign word_die_in = (beat == 2'd0) ? cpl_data[2:0] : chan_die;

  always_ff @(posedge chan_gclk) begin
    if (push && beat == 2'd0) begin
      chan_die <= cpl_data[2:0];
    end
  end

  always_ff @(posedge chan_gclk) begin
    if (push) begin
      fifo[write_bin[2:0]] <= {beat, word_die_in, cpl_data};
    end
  end

`ifndef SYNTHESIS
  // Checks start once the logic has been in reset. A reset view
  // comes up unknown for the first edges after power-up.
  logic checks_armed = 1'b0;

  always_ff @(posedge chan_gclk) begin
    if (!chan_rst_late_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge chan_gclk) begin
    if (chan_rst_late_n && checks_armed) begin
      no_overflow: assert (!push || write_gray != {~read_gray_sync[3:2], read_gray_sync[1:0]});
    end
  end
`endif

  // Without a beat offered, the ready register can only follow the read
  // pointer, so the enable does not wait for the push logic.
  assign ready_idle = chan_rst_late_n & (write_gray != {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign chan_work  = cpl_valid | (cpl_ready != ready_idle) | ~chan_rst_n | ~chan_rst_late_n;

  // ------------------------------------------------------------------------
  // Core side: FIFO read and flush
  // ------------------------------------------------------------------------

  rrs_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign core_flush    = ~chan_rst_core_n;
  assign core_drain    = ~core_rst_late_n & chan_rst_core_n;
  assign empty         = read_gray == write_gray_sync;
  assign read_bin      = gray_to_bin(read_gray);
  assign read_bin_next = read_bin + 4'd1;
  assign word          = fifo[read_bin[2:0]];
  assign word_beat     = word[68:67];
  assign word_die      = word[66:64];

  // The read side is never cleared by itself. In a channel reset it
  // follows the synchronized write pointer, which discards every stored
  // beat. A core reset alone drains it one beat per cycle instead.
  always_ff @(posedge core_gclk) begin
    if (core_flush) begin
      read_gray <= write_gray_sync;
    end else if (pop) begin
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // ------------------------------------------------------------------------
  // Core side: beat assembly
  // ------------------------------------------------------------------------

  logic [1:0]   expect_beat;
  logic [2:0]   beat0_die;
  logic         beat0_tag;
  logic         beat0_pass;
  logic [63:0]  beat1;
  logic [63:0]  beat2;
  logic [191:0] counts;

  // The next completion waits while the completion register is full, or
  // while an update's second beat still reads done_bins after a channel
  // reset has flushed the register.
  assign word_last = (word_beat == 2'd3) & (expect_beat == 2'd3);
  assign pop       = ~empty & ~(word_last & (done_valid | done_bins_held));
  assign counts    = {word[63:0], beat2, beat1};

  // A beat out of order waits for the next beat 0. Nothing is assembled
  // during a core reset.
  always_ff @(posedge core_gclk) begin
    if (core_flush || core_drain) begin
      expect_beat <= 2'd0;
    end else if (pop) begin
      if (word_beat == 2'd0) begin
        expect_beat <= 2'd1;
      end else if (word_beat == expect_beat && expect_beat != 2'd0) begin
        expect_beat <= expect_beat + 2'd1;
      end else begin
        expect_beat <= 2'd0;
      end
    end
  end

  always_ff @(posedge core_gclk) begin
    if (pop && word_beat == 2'd0) begin
      beat0_die  <= word[2:0];
      beat0_tag  <= word[3];
      beat0_pass <= word[4];
    end
    if (pop && word_beat == 2'd1) begin
      beat1 <= word[63:0];
    end
    if (pop && word_beat == 2'd2) begin
      beat2 <= word[63:0];
    end
  end

  // ------------------------------------------------------------------------
  // Core side: completion register and die release
  // ------------------------------------------------------------------------

  // A core reset does not clear the completion register. The retry state
  // machine retires it as stale, which frees its die.
  always_ff @(posedge core_gclk) begin
    if (core_flush) begin
      done_valid <= 1'b0;
    end else if (pop && word_last) begin
      done_valid <= 1'b1;
    end else if (done_retire) begin
      done_valid <= 1'b0;
    end
  end

  // Beat 3 drained in a core reset, or of a completion whose beat 0 was
  // not assembled
  always_ff @(posedge core_gclk) begin
    if (core_flush) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= pop & (word_beat == 2'd3) & ~word_last;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (pop && word_beat == 2'd3) begin
      free_die <= word_die;
    end
  end

  // Twelve-bit counts saturate to eight bits
  always_ff @(posedge core_gclk) begin
    if (pop && word_last) begin
      done_die  <= beat0_die;
      done_tag  <= beat0_tag;
      done_pass <= beat0_pass;
      for (int i = 0; i < 16; i++) begin
        done_bins[8*i +: 8] <= (|counts[12*i+8 +: 4]) ? 8'hff : counts[12*i +: 8];
      end
    end
  end

  assign core_work = ~empty | (expect_beat != 2'd0) | done_valid | free_valid | core_flush | ~core_rst_n | ~core_rst_late_n;

endmodule
