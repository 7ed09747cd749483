// Adds every finished depthwise word into the per-channel pooling sums, two channels a read-modify-write.
module anthurium_dw_pool (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pair_ahead,      // lanes 2k and 2k+1 arrive on pair_* four cycles later
  input  logic [7:0]   pair_even,
  input  logic [7:0]   pair_odd,
  input  logic [3:0]   word_group,
  input  logic [4:0]   word_count,
  input  logic         word_first,      // first pixel of the layer, written instead of added
  output logic         busy,

  output logic         pool_rd_en,
  output logic [6:0]   pool_rd_addr,
  input  logic [63:0]  pool_rd_data,
  output logic         pool_wr_en,
  output logic [6:0]   pool_wr_addr,
  output logic [63:0]  pool_wr_data
);

  // PAIR COUNTER
  // Every word brings eight pairs in consecutive cycles, and pairs past the
  // word's channel count are skipped.
  logic       active;
  logic       start;
  logic [2:0] pair;
  logic [2:0] last_pair;
  logic [3:0] group;
  logic [4:0] count;
  logic       first;
  logic       used;

  assign start = pair_ahead && !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair <= '0;
    end else begin
      active <= pair_ahead;
      if (active) begin
        pair <= pair + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group <= word_group;
      count <= word_count;
      last_pair <= 3'((word_count - 5'd1) >> 1);
      first <= word_first;
    end
  end

  assign used = active && pair <= last_pair;

  // READ AND ALIGNMENT
  // Stage 0 is the cycle of the read request, stage 3 that of its data.
  logic [3:0] stage_valid;
  logic [2:0] stage_pair [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_rd_en <= 1'b0;
      stage_valid <= '0;
    end else begin
      pool_rd_en <= used && !first;
      stage_valid <= {stage_valid[2:0], used};
    end
    pool_rd_addr <= {group, pair};
    stage_pair[0] <= pair;
    stage_pair[1] <= stage_pair[0];
    stage_pair[2] <= stage_pair[1];
    stage_pair[3] <= stage_pair[2];
  end

  // PAIR BYTES
  // The pair's bytes are on pair_* in stage 2 and are registered ahead of the add.
  logic [7:0] byte_even;
  logic [7:0] byte_odd;
  logic       pair_clk;

  anthurium_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    byte_even <= pair_even;
    byte_odd <= (5'({stage_pair[2], 1'b1}) < count) ? pair_odd : 8'd0;
  end

  // ADD AND WRITE
  logic [31:0] old_even;
  logic [31:0] old_odd;
  logic        sum_clk;

  assign old_even = first ? 32'd0 : pool_rd_data[31:0];
  assign old_odd = first ? 32'd0 : pool_rd_data[63:32];

  anthurium_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    pool_wr_addr <= {group, stage_pair[3]};
    pool_wr_data[31:0] <= old_even + 32'($signed(byte_even));
    pool_wr_data[63:32] <= old_odd + 32'($signed(byte_odd));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_wr_en <= 1'b0;
    end else begin
      pool_wr_en <= stage_valid[3];
    end
  end

  assign busy = active || (|stage_valid) || pool_wr_en;

  // CHECKS
  // The last write of a word is presented 13 cycles after its first pair is
  // announced and words come 15 cycles apart, so no sum is ever in flight
  // when its address is read again.
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

endmodule
