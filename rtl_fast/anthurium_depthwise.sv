// 16-lane 3x3 depthwise convolution from the line buffer into the frame buffer and the pooling sums.
module anthurium_depthwise
  import anthurium_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  layer_cfg_t   cfg,
  input  layer_geom_t  geom,
  input  logic         exp_start,
  output logic         dw_done,

  input  logic [7:0]   exp_strip,
  input  logic [7:0]   exp_row,
  input  logic [7:0]   exp_col,
  output logic [7:0]   dw_strip,
  output logic [7:0]   dw_min_row,

  output logic         lb_rd_en,
  output logic [1:0]   lb_rd_row,
  output logic [7:0]   lb_rd_addr,
  input  logic [127:0] lb_rd_data,
  input  logic         lb_wr_pending,

  output logic         prm_rd_en,
  output logic [7:0]   prm_rd_addr,
  input  logic [127:0] prm_rd_data,

  output logic         fb_en,
  output logic         fb_we,
  output logic [10:0]  fb_addr,
  output logic [127:0] fb_wdata,
  input  logic [127:0] fb_rd_data,

  output logic         pool_rd_en,
  output logic [6:0]   pool_rd_addr,
  input  logic [63:0]  pool_rd_data,
  output logic         pool_wr_en,
  output logic [6:0]   pool_wr_addr,
  output logic [63:0]  pool_wr_data
);

  // CONTROLLER
  logic        issue_accept;
  logic        issue_busy;
  logic [7:0]  issue_strip;
  logic [7:0]  issue_min_row;
  logic        pipe_busy;
  logic        writer_busy;
  logic        pool_busy;
  logic        pixel_start;
  logic [7:0]  pixel_strip;
  logic [7:0]  pixel_min_row;
  logic        pixel_top;
  logic        pixel_bottom;
  logic        pixel_left;
  logic        pixel_right;
  logic [9:0]  pixel_line_base;
  logic [15:0] pixel_byte_base;
  logic        pixel_first;
  logic        pixel_run_end;

  anthurium_dw_controller u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .geom            (geom),
    .exp_start       (exp_start),
    .dw_done         (dw_done),
    .exp_strip       (exp_strip),
    .exp_row         (exp_row),
    .exp_col         (exp_col),
    .lb_wr_pending   (lb_wr_pending),
    .dw_strip        (dw_strip),
    .dw_min_row      (dw_min_row),
    .issue_accept    (issue_accept),
    .issue_busy      (issue_busy),
    .issue_strip     (issue_strip),
    .issue_min_row   (issue_min_row),
    .drain_busy      (pipe_busy || writer_busy || pool_busy),
    .pixel_start     (pixel_start),
    .pixel_strip     (pixel_strip),
    .pixel_min_row   (pixel_min_row),
    .pixel_top       (pixel_top),
    .pixel_bottom    (pixel_bottom),
    .pixel_left      (pixel_left),
    .pixel_right     (pixel_right),
    .pixel_line_base (pixel_line_base),
    .pixel_byte_base (pixel_byte_base),
    .pixel_first     (pixel_first),
    .pixel_run_end   (pixel_run_end)
  );

  // ISSUE
  logic [4:0]  last_count;
  logic        operand_load;
  logic        operand_pad;
  logic [5:0]  param_load;
  logic        partial_load;
  logic        product_load;
  logic        accum_load;
  logic        operand_first;
  logic        hold_load;
  logic        select_valid;
  logic [2:0]  select_pair;
  logic [9:0]  requant_load;
  logic        pair_valid;
  logic        pair_ahead;
  logic [3:0]  word_group;
  logic [4:0]  word_count;
  logic [15:0] word_byte;
  logic        word_run_end;
  logic        word_first;

  assign last_count = (cfg.cexp[3:0] == 4'd0) ? 5'd16 : {1'b0, cfg.cexp[3:0]};

  anthurium_dw_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .words           (geom.dw_words),
    .last_count      (last_count),
    .pixel_start     (pixel_start),
    .pixel_strip     (pixel_strip),
    .pixel_min_row   (pixel_min_row),
    .pixel_top       (pixel_top),
    .pixel_bottom    (pixel_bottom),
    .pixel_left      (pixel_left),
    .pixel_right     (pixel_right),
    .pixel_line_base (pixel_line_base),
    .pixel_byte_base (pixel_byte_base),
    .pixel_first     (pixel_first),
    .pixel_run_end   (pixel_run_end),
    .accept          (issue_accept),
    .busy            (issue_busy),
    .strip           (issue_strip),
    .min_row         (issue_min_row),
    .dw_strip        (dw_strip),
    .dw_min_row      (dw_min_row),
    .lb_rd_en        (lb_rd_en),
    .lb_rd_row       (lb_rd_row),
    .lb_rd_addr      (lb_rd_addr),
    .prm_rd_en       (prm_rd_en),
    .prm_rd_addr     (prm_rd_addr),
    .operand_load    (operand_load),
    .operand_pad     (operand_pad),
    .param_load      (param_load),
    .partial_load    (partial_load),
    .product_load    (product_load),
    .accum_load      (accum_load),
    .operand_first   (operand_first),
    .hold_load       (hold_load),
    .pipe_busy       (pipe_busy),
    .select_valid    (select_valid),
    .select_pair     (select_pair),
    .requant_load    (requant_load),
    .pair_valid      (pair_valid),
    .pair_ahead      (pair_ahead),
    .word_group      (word_group),
    .word_count      (word_count),
    .word_byte       (word_byte),
    .word_run_end    (word_run_end),
    .word_first      (word_first)
  );

  // PARAMETER WORDS
  // The six parameter words of a group stay here until the next group's
  // words arrive. The requantizers select their last pair four cycles before
  // the next group's first word is loaded.
  logic [767:0] params;

  for (genvar j = 0; j < 6; j++) begin : g_param
    logic         word_clk;
    logic [127:0] word;

    anthurium_clock_gate u_gate (
      .clk         (clk),
      .enable      (param_load[j]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= prm_rd_data;
    end

    assign params[128*j +: 128] = word;
  end

  // SHIFT SETTING
  // Each requantizer has its own copy of the shift amount, because a shared
  // register would drive both 48-bit shifters.
  logic [5:0] shift_setting;
  logic [5:0] shift_amount [2];
  logic       shift_zero;

  always_comb begin
    if (cfg.dw_shift == 6'd0) begin
      shift_setting = 6'd0;
    end else if (cfg.dw_shift > 6'd48) begin
      shift_setting = 6'd47;
    end else begin
      shift_setting = cfg.dw_shift - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (exp_start) begin
      shift_zero <= cfg.dw_shift == 6'd0;
      shift_amount[0] <= shift_setting;
      shift_amount[1] <= shift_setting;
    end
  end

  // LANE STAGE CLOCKS
  logic [3:0] lane_enable;
  logic [3:0] lane_clk;

  assign lane_enable = {accum_load, product_load, partial_load, operand_load};

  for (genvar g = 0; g < 4; g++) begin : g_lane_stage
    anthurium_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[g])
    );
  end

  // LANES
  logic [19:0] sums [DW_LANES];

  for (genvar i = 0; i < DW_LANES; i++) begin : g_lane
    anthurium_dw_lane u_lane (
      .clk_operand   (lane_clk[0]),
      .clk_partial   (lane_clk[1]),
      .clk_product   (lane_clk[2]),
      .clk_accum     (lane_clk[3]),
      .line_byte     (lb_rd_data[8*i +: 8]),
      .tap_byte      (prm_rd_data[8*i +: 8]),
      .pad           (operand_pad),
      .zp_exp        (cfg.zp_exp),
      .operand_first (operand_first),
      .acc           (sums[i])
    );
  end

  // HOLDING REGISTER
  logic        hold_clk;
  logic [19:0] held [DW_LANES];

  anthurium_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held <= sums;
  end

  // PAIR SELECT
  // Requantizer 0 takes the even channel of each pair and requantizer 1 the
  // odd one. A channel's bias and multiplier sit at byte 6i of the words.
  logic [95:0] pair_params [8];
  logic [95:0] selected;
  logic [19:0] pair_acc [2];
  logic [31:0] pair_bias [2];
  logic [15:0] pair_mult [2];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pair_params[k] = params[96*k +: 96];
    end
    selected = pair_params[select_pair];
    for (int r = 0; r < 2; r++) begin
      pair_acc[r] = held[{select_pair, 1'(r)}];
      pair_bias[r] = selected[48*r +: 32];
      pair_mult[r] = selected[48*r + 32 +: 16];
    end
  end

  // REQUANTIZER STAGE CLOCKS
  localparam int STAGES = 10;

  logic [STAGES-1:0] stage_clk;

  for (genvar g = 0; g < STAGES; g++) begin : g_stage
    anthurium_clock_gate u_gate (
      .clk         (clk),
      .enable      (requant_load[g]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[g])
    );
  end

  // REQUANTIZERS
  logic [7:0] pair_bytes [2];

  for (genvar r = 0; r < 2; r++) begin : g_requant
    anthurium_dw_requantizer u_requant (
      .clk_bias     (stage_clk[0]),
      .clk_nibble   (stage_clk[1]),
      .clk_scale    (stage_clk[2]),
      .clk_partial  (stage_clk[3]),
      .clk_product  (stage_clk[4]),
      .clk_shift    (stage_clk[5]),
      .clk_round    (stage_clk[6]),
      .clk_term     (stage_clk[7]),
      .clk_act      (stage_clk[8]),
      .clk_out      (stage_clk[9]),
      .acc          (pair_acc[r]),
      .bias         (pair_bias[r]),
      .mult         (pair_mult[r]),
      .shift_amount (shift_amount[r]),
      .shift_zero   (shift_zero),
      .dw_act       (cfg.dw_act),
      .zp_dw        (cfg.zp_dw),
      .result       (pair_bytes[r])
    );
  end

  // FRAME BUFFER
  anthurium_dw_frame_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .strip_edges  (geom.strips != 8'd1),
    .pair_valid   (pair_valid),
    .pair_even    (pair_bytes[0]),
    .pair_odd     (pair_bytes[1]),
    .word_count   (word_count),
    .word_byte    (word_byte),
    .word_run_end (word_run_end),
    .busy         (writer_busy),
    .fb_en        (fb_en),
    .fb_we        (fb_we),
    .fb_addr      (fb_addr),
    .fb_wdata     (fb_wdata),
    .fb_rd_data   (fb_rd_data)
  );

  // POOLING SUMS
  anthurium_dw_pool u_pool (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pair_ahead   (pair_ahead),
    .pair_even    (pair_bytes[0]),
    .pair_odd     (pair_bytes[1]),
    .word_group   (word_group),
    .word_count   (word_count),
    .word_first   (word_first),
    .busy         (pool_busy),
    .pool_rd_en   (pool_rd_en),
    .pool_rd_addr (pool_rd_addr),
    .pool_rd_data (pool_rd_data),
    .pool_wr_en   (pool_wr_en),
    .pool_wr_addr (pool_wr_addr),
    .pool_wr_data (pool_wr_data)
  );

  // CHECKS
  // The holding register and the parameter words are reloaded only after the
  // last pair of the word before has been selected.
  assert property (@(posedge clk) disable iff (!rst_n) hold_load |-> !select_valid);
  // The last tap entered the accumulators in the cycle before.
  assert property (@(posedge clk) disable iff (!rst_n) hold_load |-> $past(accum_load) && !accum_load);
  assert property (@(posedge clk) disable iff (!rst_n) param_load[0] |-> !select_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    fb_en |-> 24'(fb_addr) < (24'(geom.hout) * 24'(geom.wout) * 24'(cfg.cexp) + 24'd15) >> 4);

endmodule
