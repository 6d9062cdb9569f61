// ==========================================================================
// rrs_top_xcheck.sv -- four-state check of the top-level control outputs
// ==========================================================================

`timescale 1ns/1ps

module rrs_top_xcheck;

  localparam int CHANNELS    = 8;
  localparam int DESCRIPTORS = 320;
  localparam int SIGNALS     = 1 + 2 * CHANNELS + 36 + CHANNELS;
  localparam int TIMEOUT     = 6000;

  logic                core_clk;
  logic                core_rst_n;
  logic                desc_valid;
  logic                desc_ready;
  logic [63:0]         desc_data;
  logic [7:0]          ch_clk;
  logic [7:0]          ch_rst_n;
  logic [7:0]          cmd_valid;
  logic [7:0]          cmd_ready;
  logic [79:0]         cmd_data [8];
  logic [7:0]          cpl_valid;
  logic [7:0]          cpl_ready;
  logic [63:0]         cpl_data [8];
  logic                scan_en;
  logic                test_mode;
  logic [35:0]         scan_in;
  logic [35:0]         scan_out;

  rrs_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .ch0_clk       (ch_clk[0]),
    .ch0_rst_n     (ch_rst_n[0]),
    .ch0_cmd_valid (cmd_valid[0]),
    .ch0_cmd_ready (cmd_ready[0]),
    .ch0_cmd_data  (cmd_data[0]),
    .ch0_cpl_valid (cpl_valid[0]),
    .ch0_cpl_ready (cpl_ready[0]),
    .ch0_cpl_data  (cpl_data[0]),
    .ch1_clk       (ch_clk[1]),
    .ch1_rst_n     (ch_rst_n[1]),
    .ch1_cmd_valid (cmd_valid[1]),
    .ch1_cmd_ready (cmd_ready[1]),
    .ch1_cmd_data  (cmd_data[1]),
    .ch1_cpl_valid (cpl_valid[1]),
    .ch1_cpl_ready (cpl_ready[1]),
    .ch1_cpl_data  (cpl_data[1]),
    .ch2_clk       (ch_clk[2]),
    .ch2_rst_n     (ch_rst_n[2]),
    .ch2_cmd_valid (cmd_valid[2]),
    .ch2_cmd_ready (cmd_ready[2]),
    .ch2_cmd_data  (cmd_data[2]),
    .ch2_cpl_valid (cpl_valid[2]),
    .ch2_cpl_ready (cpl_ready[2]),
    .ch2_cpl_data  (cpl_data[2]),
    .ch3_clk       (ch_clk[3]),
    .ch3_rst_n     (ch_rst_n[3]),
    .ch3_cmd_valid (cmd_valid[3]),
    .ch3_cmd_ready (cmd_ready[3]),
    .ch3_cmd_data  (cmd_data[3]),
    .ch3_cpl_valid (cpl_valid[3]),
    .ch3_cpl_ready (cpl_ready[3]),
    .ch3_cpl_data  (cpl_data[3]),
    .ch4_clk       (ch_clk[4]),
    .ch4_rst_n     (ch_rst_n[4]),
    .ch4_cmd_valid (cmd_valid[4]),
    .ch4_cmd_ready (cmd_ready[4]),
    .ch4_cmd_data  (cmd_data[4]),
    .ch4_cpl_valid (cpl_valid[4]),
    .ch4_cpl_ready (cpl_ready[4]),
    .ch4_cpl_data  (cpl_data[4]),
    .ch5_clk       (ch_clk[5]),
    .ch5_rst_n     (ch_rst_n[5]),
    .ch5_cmd_valid (cmd_valid[5]),
    .ch5_cmd_ready (cmd_ready[5]),
    .ch5_cmd_data  (cmd_data[5]),
    .ch5_cpl_valid (cpl_valid[5]),
    .ch5_cpl_ready (cpl_ready[5]),
    .ch5_cpl_data  (cpl_data[5]),
    .ch6_clk       (ch_clk[6]),
    .ch6_rst_n     (ch_rst_n[6]),
    .ch6_cmd_valid (cmd_valid[6]),
    .ch6_cmd_ready (cmd_ready[6]),
    .ch6_cmd_data  (cmd_data[6]),
    .ch6_cpl_valid (cpl_valid[6]),
    .ch6_cpl_ready (cpl_ready[6]),
    .ch6_cpl_data  (cpl_data[6]),
    .ch7_clk       (ch_clk[7]),
    .ch7_rst_n     (ch_rst_n[7]),
    .ch7_cmd_valid (cmd_valid[7]),
    .ch7_cmd_ready (cmd_ready[7]),
    .ch7_cmd_data  (cmd_data[7]),
    .ch7_cpl_valid (cpl_valid[7]),
    .ch7_cpl_ready (cpl_ready[7]),
    .ch7_cpl_data  (cpl_data[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #0.625 core_clk = ~core_clk;
  end

  // Channel clocks at 400 MHz, each with its own phase
  for (genvar n = 0; n < CHANNELS; n++) begin : g_clock
    initial begin
      ch_clk[n] = 1'b0;
      #(0.17 * n + 0.05);
      forever #1.25 ch_clk[n] = ~ch_clk[n];
    end
  end

  // Outputs are checked from the end of the longer minimum reset length
  // (8 channel cycles, 20 ns) while both resets are still asserted.
  logic checking;
  initial begin
    checking   = 1'b0;
    core_rst_n = 1'b0;
    ch_rst_n   = 8'h00;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    #22 checking = 1'b1;
    #8  core_rst_n = 1'b1;
    for (int n = 0; n < CHANNELS; n++) begin
      #0.7 ch_rst_n[n] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------

  // Signal numbers: 0 desc_ready, 1 to 8 cmd_valid, 9 to 16 cpl_ready,
  // 17 to 52 scan_out, 53 to 60 cmd_data while cmd_valid is high
  logic [SIGNALS-1:0] unknown;
  initial unknown = '0;

  function automatic string signal_name(input int index);
    if (index == 0) return "desc_ready";
    if (index < 9) return $sformatf("ch%0d_cmd_valid", index - 1);
    if (index < 17) return $sformatf("ch%0d_cpl_ready", index - 9);
    if (index < 53) return $sformatf("scan_out[%0d]", index - 17);
    return $sformatf("ch%0d_cmd_data", index - 53);
  endfunction

  task automatic mark(input int index, input logic value);
    if ($isunknown(value) && !unknown[index]) begin
      unknown[index] = 1'b1;
      $display("XCHECK unknown %s at %0t ps", signal_name(index), $time);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      mark(0, desc_ready);
      for (int n = 0; n < CHANNELS; n++) begin
        mark(1 + n, cmd_valid[n]);
        if (cmd_valid[n] === 1'b1) begin
          mark(53 + n, ^cmd_data[n]);
        end
      end
      for (int bit_index = 0; bit_index < 36; bit_index++) begin
        mark(17 + bit_index, scan_out[bit_index]);
      end
    end
  end

  for (genvar n = 0; n < CHANNELS; n++) begin : g_ready_check
    always @(negedge ch_clk[n]) begin
      if (checking) begin
        mark(9 + n, cpl_ready[n]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------

  int descriptors_sent;
  int commands_seen;
  int completions_sent [8];

  function automatic logic [63:0] descriptor(input int index);
    logic [2:0] channel;
    logic [2:0] die;
    logic [7:0] superblock;
    logic [7:0] wordline;
    logic [2:0] level;
    channel    = index % CHANNELS;
    die        = (index / CHANNELS) % 8;
    superblock = (index * 37 + 5) % 256;
    wordline   = (index * 11) % 256;
    level      = index % 7;
    return {2'b00, channel, die, superblock, wordline, level, 37'd0};
  endfunction

  initial begin
    desc_valid       = 1'b0;
    desc_data        = '0;
    descriptors_sent = 0;
    wait (core_rst_n === 1'b1);
    while (descriptors_sent < DESCRIPTORS) begin
      @(posedge core_clk);
      if (desc_valid && desc_ready === 1'b1) begin
        descriptors_sent++;
      end
      #0.1;
      desc_valid = descriptors_sent < DESCRIPTORS;
      desc_data  = descriptor(descriptors_sent);
    end
    desc_valid = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Commands and completions
  // --------------------------------------------------------------------------

  // Each accepted command is answered by a passing completion with its die
  // and tag, so every read ends at its first issue.
  logic [3:0] pending [8][64];
  int         pending_head [8];
  int         pending_tail [8];
  logic [7:0] backpressure;

  initial begin
    commands_seen = 0;
    cmd_ready     = '0;
    backpressure  = 8'h5a;
    for (int n = 0; n < CHANNELS; n++) begin
      pending_tail[n] = 0;
    end
    forever begin
      @(posedge core_clk);
      for (int n = 0; n < CHANNELS; n++) begin
        if (cmd_valid[n] === 1'b1 && cmd_ready[n]) begin
          pending[n][pending_tail[n] % 64] = {cmd_data[n][78], cmd_data[n][61:59]};
          pending_tail[n]++;
          commands_seen++;
        end
      end
      #0.1;
      backpressure = {backpressure[6:0], backpressure[7] ^ backpressure[5] ^ backpressure[4] ^ backpressure[3]};
      cmd_ready    = core_rst_n ? (backpressure | 8'h11) : '0;
    end
  end

  for (genvar n = 0; n < CHANNELS; n++) begin : g_completion
    initial begin
      int   beat;
      logic [3:0] entry;
      cpl_valid[n]       = 1'b0;
      cpl_data[n]        = '0;
      pending_head[n]    = 0;
      completions_sent[n] = 0;
      beat               = 0;
      forever begin
        @(posedge ch_clk[n]);
        if (cpl_valid[n] && cpl_ready[n] === 1'b1) begin
          beat++;
          if (beat == 4) begin
            beat = 0;
            pending_head[n]++;
            completions_sent[n]++;
          end
        end
        #0.1;
        if (ch_rst_n[n] && pending_head[n] < pending_tail[n]) begin
          entry        = pending[n][pending_head[n] % 64];
          cpl_valid[n] = 1'b1;
          if (beat == 0) begin
            cpl_data[n] = {59'd0, 1'b1, entry[3], entry[2:0]};
          end else begin
            cpl_data[n] = {16{4'(beat + n)}};
          end
        end else begin
          cpl_valid[n] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  int cycles;
  int ready_cycle;
  int completions;
  initial begin
    cycles      = 0;
    ready_cycle = -1;
    wait (core_rst_n === 1'b1);
    while (cycles < TIMEOUT) begin
      @(posedge core_clk);
      cycles++;
      if (ready_cycle < 0 && desc_ready === 1'b1) begin
        ready_cycle = cycles;
      end
      completions = 0;
      for (int n = 0; n < CHANNELS; n++) begin
        completions += completions_sent[n];
      end
      if (completions == DESCRIPTORS && commands_seen == DESCRIPTORS) begin
        break;
      end
    end
    repeat (100) @(posedge core_clk);
    $display("XCHECK cycles %0d ready %0d descriptors %0d commands %0d completions %0d", cycles, ready_cycle,
             descriptors_sent, commands_seen, completions);
    $display("XCHECK unknown %0d of %0d", $countones(unknown), SIGNALS);
    $finish;
  end

endmodule
