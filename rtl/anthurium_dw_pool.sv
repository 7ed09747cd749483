// Adds every finished depthwise word into the per-channel pooling sums, two channels a read-modify-write.
module anthurium_dw_pool (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [3:0]   word_group,
  input  logic [4:0]   word_count,
  input  logic         word_first,      // first pixel of the layer, written instead of added
  input  logic [127:0] word_data,
  output logic         busy,

  output logic         pool_rd_en,
  output logic [6:0]   pool_rd_addr,
  input  logic [63:0]  pool_rd_data,
  output logic         pool_wr_en,
  output logic [6:0]   pool_wr_addr,
  output logic [63:0]  pool_wr_data
);

  // PAIR COUNTER
  logic       active;
  logic [2:0] pair;
  logic [2:0] last_pair;
  logic [3:0] group;
  logic [4:0] count;
  logic       first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair <= '0;
    end else if (word_valid) begin
      active <= 1'b1;
      pair <= '0;
    end else if (active) begin
      active <= pair != last_pair;
      pair <= pair + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      group <= word_group;
      count <= word_count;
      last_pair <= 3'((word_count - 5'd1) >> 1);
      first <= word_first;
    end
  end

  // READ AND ALIGNMENT
  // Stage 0 is the cycle of the read request, stage 3 that of its data.
  logic [3:0] stage_valid;
  logic [2:0] stage_pair [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_rd_en <= 1'b0;
      stage_valid <= '0;
    end else begin
      pool_rd_en <= active && !first;
      stage_valid <= {stage_valid[2:0], active};
    end
    pool_rd_addr <= {group, pair};
    stage_pair[0] <= pair;
    stage_pair[1] <= stage_pair[0];
    stage_pair[2] <= stage_pair[1];
    stage_pair[3] <= stage_pair[2];
  end

  // PAIR SELECT
  // The two bytes of a pair are picked a cycle ahead of the add, so that the
  // byte multiplexer and the 32-bit adders take one cycle each.
  logic [3:0] lane_even;
  logic [3:0] lane_odd;
  logic [7:0] byte_even;
  logic [7:0] byte_odd;
  logic       pair_clk;

  assign lane_even = {stage_pair[2], 1'b0};
  assign lane_odd = {stage_pair[2], 1'b1};

  anthurium_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    byte_even <= word_data[8*lane_even +: 8];
    byte_odd <= (5'(lane_odd) < count) ? word_data[8*lane_odd +: 8] : 8'd0;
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
  // A word's last write is issued 13 cycles after it arrives and words come
  // 15 cycles apart, so no sum is ever in flight when its address is read again.
  assert property (@(posedge clk) disable iff (!rst_n) word_valid |-> !busy);

endmodule
