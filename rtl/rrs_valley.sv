// ==========================================================================
// rrs_valley.sv -- valley estimator and bin count decay pipeline
// ==========================================================================

module rrs_valley (
  input  logic         clk,
  input  logic         rst_n,

  // Granted update
  input  logic         start,
  input  logic [2:0]   level,
  input  logic [7:0]   applied,
  input  logic [127:0] returned_counts,

  // Stored row, counts in stage 1, estimate in stage 2
  input  logic [127:0] stored_counts,
  input  logic [63:0]  stored_estimate,

  // Updated row, valid with the last stage
  output logic [63:0]  new_estimate,
  output logic [127:0] new_counts,
  output logic [2:0]   stage_valid
);

  // ------------------------------------------------------------------------
  // Stage 0: returned counts, first half of the minimum search
  // ------------------------------------------------------------------------

  logic [15:0][7:0] returned;
  logic [7:0][7:0]  pair_value;
  logic [7:0][3:0]  pair_index;
  logic [3:0][7:0]  quad_value;
  logic [3:0][3:0]  quad_index;

  assign returned = returned_counts;

  // Ties go to the lower index
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (returned[2*p+1] < returned[2*p]) begin
        pair_value[p] = returned[2*p+1];
        pair_index[p] = 4'(2*p+1);
      end else begin
        pair_value[p] = returned[2*p];
        pair_index[p] = 4'(2*p);
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (pair_value[2*q+1] < pair_value[2*q]) begin
        quad_value[q] = pair_value[2*q+1];
        quad_index[q] = pair_index[2*q+1];
      end else begin
        quad_value[q] = pair_value[2*q];
        quad_index[q] = pair_index[2*q];
      end
    end
  end

  logic             valid1;
  logic [2:0]       level1;
  logic [7:0]       applied1;
  logic [3:0][7:0]  quad_value1;
  logic [3:0][3:0]  quad_index1;
  logic [15:0][5:0] quarter1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= start;
    end
  end

  // The data stages load only with a word in them, so that the pipeline
  // stands still behind its clock gate while no update passes.
  always_ff @(posedge clk) begin
    if (start) begin
      level1      <= level;
      applied1    <= applied;
      quad_value1 <= quad_value;
      quad_index1 <= quad_index;
      for (int i = 0; i < 16; i++) begin
        quarter1[i] <= 6'(returned[i] >> 2);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 1: valley offset, decay of the stored counts
  // ------------------------------------------------------------------------

  logic [1:0][7:0]   half_value;
  logic [1:0][3:0]   half_index;
  logic [3:0]        valley_bin;
  logic signed [9:0] valley_sum;
  logic [7:0]        valley_offset;
  logic [15:0][7:0]  stored;
  logic [15:0][7:0]  decayed;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (quad_value1[2*h+1] < quad_value1[2*h]) begin
        half_value[h] = quad_value1[2*h+1];
        half_index[h] = quad_index1[2*h+1];
      end else begin
        half_value[h] = quad_value1[2*h];
        half_index[h] = quad_index1[2*h];
      end
    end
    if (half_value[1] < half_value[0]) begin
      valley_bin = half_index[1];
    end else begin
      valley_bin = half_index[0];
    end
  end

  // Bin i lies at the applied offset plus 2(i - 8)
  assign valley_sum = $signed({{2{applied1[7]}}, applied1}) + $signed({5'd0, valley_bin, 1'b0}) - 10'sd16;

  always_comb begin
    if (valley_sum > 10'sd127) begin
      valley_offset = 8'h7f;
    end else if (valley_sum < -10'sd128) begin
      valley_offset = 8'h80;
    end else begin
      valley_offset = valley_sum[7:0];
    end
  end

  // h - h/4 + r/4 never exceeds 255, so no saturation is needed
  assign stored = stored_counts;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      decayed[i] = stored[i] - (stored[i] >> 2) + {2'b00, quarter1[i]};
    end
  end

  logic             valid2;
  logic [2:0]       level2;
  logic [7:0]       valley2;
  logic [15:0][7:0] counts2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      level2  <= level1;
      valley2 <= valley_offset;
      counts2 <= decayed;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: offset blend, first half of the spread search
  // ------------------------------------------------------------------------

  logic [6:0][7:0]   offset;
  logic              confident;
  logic [7:0]        level_offset;
  logic signed [8:0] distance;
  logic signed [8:0] step;
  logic [7:0]        blended;
  logic [6:0][7:0]   new_offset;

  assign offset     = stored_estimate[55:0];
  assign confident  = stored_estimate[63];

  always_comb begin
    level_offset = offset[0];
    for (int k = 1; k < 7; k++) begin
      if (level2 == 3'(k)) begin
        level_offset = offset[k];
      end
    end
  end

  // The blend lies between the old and the valley offset, so eight bits
  // always hold it.
  assign distance = $signed({valley2[7], valley2}) - $signed({level_offset[7], level_offset});
  assign step     = confident ? (distance >>> 2) : (distance >>> 1);
  assign blended  = level_offset + step[7:0];

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      if (level2 == 3'(k)) begin
        new_offset[k] = blended;
      end else begin
        new_offset[k] = offset[k];
      end
    end
  end

  logic [7:0][7:0] pair_high;
  logic [7:0][7:0] pair_low;
  logic [3:0][7:0] quad_high;
  logic [3:0][7:0] quad_low;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (counts2[2*p+1] > counts2[2*p]) begin
        pair_high[p] = counts2[2*p+1];
        pair_low[p]  = counts2[2*p];
      end else begin
        pair_high[p] = counts2[2*p];
        pair_low[p]  = counts2[2*p+1];
      end
    end
    for (int q = 0; q < 4; q++) begin
      quad_high[q] = (pair_high[2*q+1] > pair_high[2*q]) ? pair_high[2*q+1] : pair_high[2*q];
      quad_low[q]  = (pair_low[2*q+1] < pair_low[2*q]) ? pair_low[2*q+1] : pair_low[2*q];
    end
  end

  logic             valid3;
  logic [6:0][7:0]  offsets3;
  logic [15:0][7:0] counts3;
  logic [3:0][7:0]  quad_high3;
  logic [3:0][7:0]  quad_low3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      offsets3   <= new_offset;
      counts3    <= counts2;
      quad_high3 <= quad_high;
      quad_low3  <= quad_low;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: confidence from the spread of the new counts
  // ------------------------------------------------------------------------

  logic [1:0][7:0] half_high;
  logic [1:0][7:0] half_low;
  logic [7:0]      highest;
  logic [7:0]      lowest;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_high[h] = (quad_high3[2*h+1] > quad_high3[2*h]) ? quad_high3[2*h+1] : quad_high3[2*h];
      half_low[h]  = (quad_low3[2*h+1] < quad_low3[2*h]) ? quad_low3[2*h+1] : quad_low3[2*h];
    end
    highest = (half_high[1] > half_high[0]) ? half_high[1] : half_high[0];
    lowest  = (half_low[1] < half_low[0]) ? half_low[1] : half_low[0];
  end

  assign new_estimate = {highest - lowest, offsets3};
  assign new_counts   = counts3;
  assign stage_valid  = {valid3, valid2, valid1};

endmodule
