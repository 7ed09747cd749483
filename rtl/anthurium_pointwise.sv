// Pointwise path: expansion, squeeze-excitation and projection on the 32-column MAC array.
module anthurium_pointwise
  import anthurium_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  layer_cfg_t   cfg,
  input  layer_geom_t  geom,

  input  logic         exp_start,
  input  logic         fc1_start,
  input  logic         fc2_start,
  input  logic         proj_start,
  input  logic         reject_start,
  output logic         exp_done,
  output logic         fc1_done,
  output logic         fc2_done,
  output logic         proj_done,
  output logic         reject_done,

  input  logic [127:0] act_in_tdata,
  input  logic         act_in_tvalid,
  input  logic         act_in_tlast,
  output logic         act_in_tready_q,
  output logic [127:0] act_out_tdata,
  output logic         act_out_tvalid_q,
  output logic         act_out_tlast,
  input  logic         act_out_tready,

  output logic         wb_rd_en,
  output logic [9:0]   wb_rd_addr,
  input  logic [255:0] wb_rd_data,
  output logic         wb_prd_en,
  output logic [9:0]   wb_prd_addr,
  input  logic [255:0] wb_prd_data,

  input  logic         se_valid,
  input  logic [127:0] se_data,
  output logic         se_ready,
  input  logic         se_abort,
  input  logic         se_abort_fc1,
  input  logic [10:0]  stage_end,

  output logic         lb_wr_valid,
  output logic [1:0]   lb_wr_row,
  output logic [7:0]   lb_wr_addr,
  output logic [127:0] lb_wr_data,
  output logic [7:0]   exp_strip,
  output logic [7:0]   exp_row,
  output logic [7:0]   exp_col,
  input  logic [7:0]   dw_strip,
  input  logic [7:0]   dw_min_row,

  output logic         fb_rd_en,
  output logic [10:0]  fb_rd_addr,
  input  logic [127:0] fb_rd_data,

  output logic         pool_rd_en,
  output logic [6:0]   pool_rd_addr,
  input  logic [63:0]  pool_rd_data,
  output logic         pool_wr_en,
  output logic [6:0]   pool_wr_addr,
  output logic [63:0]  pool_wr_data
);

  // PHASES
  // Each phase starts a few cycles after its start pulse, once the derived
  // sizes below have settled from the configuration.
  localparam logic [2:0] SETTLE = 3'd6;

  logic       exp_q;
  logic       fc1_q;
  logic       fc2_q;
  logic       proj_q;
  logic       reject_q;
  logic [2:0] settle_q;
  logic       init;
  logic       run_exp;
  logic       run_fc1;
  logic       run_fc2;
  logic       run_se;
  logic       run_proj;
  logic       flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_q <= 1'b0;
      fc1_q <= 1'b0;
      fc2_q <= 1'b0;
      proj_q <= 1'b0;
      reject_q <= 1'b0;
      settle_q <= '0;
    end else begin
      exp_q <= exp_start || exp_q && !exp_done;
      fc1_q <= fc1_start || fc1_q && !fc1_done;
      fc2_q <= fc2_start || fc2_q && !fc2_done;
      proj_q <= proj_start || proj_q && !proj_done;
      reject_q <= reject_start || reject_q && !reject_done;
      if (exp_start || fc1_start || fc2_start || proj_start || reject_start) begin
        settle_q <= SETTLE;
      end else if (settle_q != 3'd0) begin
        settle_q <= settle_q - 3'd1;
      end
    end
  end

  assign init = settle_q == 3'd1;
  assign run_exp = exp_q && settle_q == 3'd0;
  assign run_fc1 = fc1_q && settle_q == 3'd0;
  assign run_fc2 = fc2_q && settle_q == 3'd0;
  assign run_se = run_fc1 || run_fc2;
  assign run_proj = proj_q && settle_q == 3'd0;

  // With staged weights, a cut FC2 packet leaves FC1 running, because FC1
  // reads only pair-words that are already staged. The decoder names the cut
  // packet, so that both units agree on it.
  logic [9:0] fc1_words_q;
  logic [9:0] fc2_base_q;

  always_ff @(posedge clk) begin
    fc1_words_q <= (geom.sq_groups[1] ? {cfg.cexp, 1'b0} : {1'b0, cfg.cexp}) + 10'((10'(cfg.csq) + 10'd3) >> 2);
    fc2_base_q <= cfg.se_base + fc1_words_q;
  end

  assign flush = se_abort && run_se && (!cfg.stage_se || run_fc2 || se_abort_fc1);

  // DERIVED SIZES
  // The first strip starts at column 0, inner strips carry one overlap column
  // on each side, and the last strip ends at the frame edge.
  // Fields that feed multipliers are registered here first, so that no path
  // runs from the decoder's registers into a multiplier.
  logic [7:0]  strip_span_q;
  logic [15:0] last_origin_q;
  logic [7:0]  width_first_q;
  logic [7:0]  width_mid_q;
  logic [7:0]  width_last_q;
  logic [15:0] pixels_q;
  logic [7:0]  hout_q;
  logic [7:0]  wout_q;
  logic [15:0] pool_mult_q;
  logic [5:0]  pool_shift_q;
  logic [7:0]  zp_dw_q;
  logic [5:0]  exp_last_channels;
  logic [5:0]  out_last_channels;
  logic [5:0]  sq_last_channels;

  assign exp_last_channels = 6'((cfg.cexp - 9'd1) & 9'd31) + 6'd1;
  assign out_last_channels = 6'((cfg.cout - 8'd1) & 8'd31) + 6'd1;
  assign sq_last_channels = 6'((cfg.csq - 8'd1) & 8'd31) + 6'd1;

  always_ff @(posedge clk) begin
    strip_span_q <= cfg.stride2 ? 8'((cfg.strip_cols - 8'd1) << 1) : cfg.strip_cols - 8'd1;
    last_origin_q <= 16'(geom.strips - 8'd1) * 16'(cfg.strip_cols);
    width_first_q <= geom.strips == 8'd1 ? cfg.width : strip_span_q + 8'd2;
    width_mid_q <= strip_span_q + 8'd3;
    width_last_q <= cfg.width + 8'd1 - (cfg.stride2 ? 8'(last_origin_q << 1) : 8'(last_origin_q));
    hout_q <= geom.hout;
    wout_q <= geom.wout;
    pixels_q <= hout_q * wout_q;
    pool_mult_q <= cfg.pool_mult;
    pool_shift_q <= cfg.pool_shift;
    zp_dw_q <= cfg.zp_dw;
  end

  // PHASE CONSTANTS
  logic [7:0] steps_m1_q;
  logic [2:0] groups_m1_q;
  logic [5:0] slots_last_q;
  logic [5:0] real_last_q;
  logic [3:0] words_last_q;
  logic [1:0] beats_last_q;
  logic [9:0] weight_base_q;
  logic [9:0] param_base_q;
  logic [5:0] param_words_m1_q;
  logic [2:0] param_last_channels_q;
  logic [7:0] rows_q;
  logic [7:0] strips_q;
  logic [7:0] walk_first_q;

  always_ff @(posedge clk) begin
    if (exp_q) begin
      steps_m1_q <= cfg.cin - 8'd1;
      groups_m1_q <= 3'(geom.exp_groups - 4'd1);
      slots_last_q <= exp_last_channels > 6'd16 ? 6'd32 : 6'd16;
      real_last_q <= exp_last_channels;
      weight_base_q <= cfg.exp_w_base;
      param_base_q <= cfg.exp_p_base;
      param_words_m1_q <= 6'((cfg.cexp - 9'd1) >> 2);
      param_last_channels_q <= 3'((cfg.cexp - 9'd1) & 9'd3) + 3'd1;
      rows_q <= cfg.height;
      strips_q <= geom.strips;
      walk_first_q <= width_first_q;
    end else begin
      steps_m1_q <= fc2_q ? cfg.csq - 8'd1 : 8'(cfg.cexp - 9'd1);
      groups_m1_q <= fc1_q ? 3'(geom.sq_groups - 2'd1) :
                     proj_q ? 3'(geom.out_groups - 2'd1) : 3'(geom.exp_groups - 4'd1);
      slots_last_q <= fc1_q ? sq_last_channels : proj_q ? out_last_channels : exp_last_channels;
      real_last_q <= fc1_q ? sq_last_channels : proj_q ? out_last_channels : exp_last_channels;
      weight_base_q <= fc1_q ? cfg.se_base : fc2_q ? fc2_base_q : cfg.prj_w_base;
      param_base_q <= cfg.prj_p_base;
      param_words_m1_q <= 6'((cfg.cout - 8'd1) >> 2);
      param_last_channels_q <= 3'((cfg.cout - 8'd1) & 8'd3) + 3'd1;
      rows_q <= geom.hout;
      strips_q <= 8'd1;
      walk_first_q <= geom.wout;
    end
    words_last_q <= 4'((real_last_q - 6'd1) >> 2) + 4'd1;
    beats_last_q <= real_last_q > 6'd16 ? 2'd2 : 2'd1;
  end

  // PIXEL BUFFER
  logic [5:0] slot_beats;
  logic [1:0] slot_busy;
  logic       pixel_slot;
  logic [5:0] pixel_index;
  logic [7:0] pixel_byte;
  logic       pixel_release;
  logic       pixel_retain;
  logic [5:0] residual_index;
  logic [7:0] residual_byte;
  logic       residual_release;
  logic       reject_in_done;

  anthurium_pixel_buffer u_pixel_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fill_start       (init && (exp_q || proj_q && cfg.residual)),
    .reject_start     (init && reject_q),
    .reject_passes    (cfg.residual),
    .pin              (geom.in_words),
    .rows             (rows_q),
    .strips           (strips_q),
    .width_first      (walk_first_q),
    .width_mid        (width_mid_q),
    .width_last       (width_last_q),
    .act_in_tdata     (act_in_tdata),
    .act_in_tvalid    (act_in_tvalid),
    .act_in_tlast     (act_in_tlast),
    .act_in_tready_q  (act_in_tready_q),
    .reject_in_done   (reject_in_done),
    .slot_beats       (slot_beats),
    .slot_busy        (slot_busy),
    .issue_slot       (pixel_slot),
    .issue_index      (pixel_index),
    .issue_byte       (pixel_byte),
    .issue_release    (pixel_release),
    .issue_retain     (pixel_retain),
    .residual_index   (residual_index),
    .residual_byte    (residual_byte),
    .residual_release (residual_release)
  );

  // ACTIVATION SOURCE
  logic       act_available;
  logic [7:0] act_head;
  logic       act_pop;
  logic [5:0] squeeze_index;
  logic [7:0] squeeze_byte;

  anthurium_act_source u_act_source (
    .clk           (clk),
    .rst_n         (rst_n),
    .init          (init),
    .flush         (flush),
    .run_proj      (run_proj),
    .run_fc1       (run_fc1),
    .run_fc2       (run_fc2),
    .steps_m1      (steps_m1_q),
    .groups_m1     (groups_m1_q),
    .cexp          (cfg.cexp),
    .pixels        (pixels_q),
    .pool_mult     (pool_mult_q),
    .pool_shift    (pool_shift_q),
    .zp_dw         (zp_dw_q),
    .fb_rd_en      (fb_rd_en),
    .fb_rd_addr    (fb_rd_addr),
    .fb_rd_data    (fb_rd_data),
    .pool_rd_en    (pool_rd_en),
    .pool_rd_addr  (pool_rd_addr),
    .pool_rd_data  (pool_rd_data),
    .squeeze_index (squeeze_index),
    .squeeze_byte  (squeeze_byte),
    .pop           (act_pop),
    .available     (act_available),
    .head          (act_head)
  );

  // ISSUE
  logic         param_ready;
  logic         fetch_priority;
  logic [1:0]   fetch_pair;
  logic         commit;
  logic [3:0]   commit_words;
  logic         rd_go_next;
  logic [1:0]   rd_pair_next;
  logic [1:0]   out_free;
  logic         reserve;
  logic [1:0]   reserve_beats;
  logic         se_drain_ok;
  logic         se_param_room;
  logic         se_param_push;
  logic [1:0]   se_param_channels;
  logic         step_valid;
  logic         step_first;
  logic         step_last;
  logic         step_last_group;
  logic [7:0]   step_act;
  logic [255:0] se_weights;
  logic         strip_start;
  logic         stage_fetch;
  logic [9:0]   stage_fetch_addr;
  logic [5:0]   stage_fetch_channels;
  logic         last_in_flight;

  anthurium_pw_issue u_issue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .init                 (init),
    .flush                (flush),
    .run_exp              (run_exp),
    .run_proj             (run_proj),
    .run_se               (run_se),
    .staged               (cfg.stage_se),
    .residual             (cfg.residual),
    .steps_m1             (steps_m1_q),
    .groups_m1            (groups_m1_q),
    .slots_last           (slots_last_q),
    .channels_last        (real_last_q),
    .words_last           (words_last_q),
    .beats_last           (beats_last_q),
    .weight_base          (weight_base_q),
    .pin                  (geom.in_words),
    .rows                 (rows_q),
    .strips               (strips_q),
    .width_first          (walk_first_q),
    .width_mid            (width_mid_q),
    .width_last           (width_last_q),
    .dw_strip             (dw_strip),
    .dw_min_row           (dw_min_row),
    .strip_start          (strip_start),
    .slot_beats           (slot_beats),
    .slot_busy            (slot_busy),
    .pixel_slot           (pixel_slot),
    .pixel_index          (pixel_index),
    .pixel_byte           (pixel_byte),
    .pixel_release        (pixel_release),
    .pixel_retain         (pixel_retain),
    .act_available        (act_available),
    .act_head             (act_head),
    .act_pop              (act_pop),
    .param_ready          (param_ready),
    .fetch_priority       (fetch_priority),
    .fetch_pair           (fetch_pair),
    .commit               (commit),
    .commit_words         (commit_words),
    .rd_go_next           (rd_go_next),
    .rd_pair_next         (rd_pair_next),
    .out_free             (out_free),
    .reserve              (reserve),
    .reserve_beats        (reserve_beats),
    .se_valid             (se_valid),
    .se_data              (se_data),
    .se_ready             (se_ready),
    .se_drain_ok          (se_drain_ok),
    .se_param_room        (se_param_room),
    .se_param_push        (se_param_push),
    .se_param_channels    (se_param_channels),
    .stage_end            (stage_end),
    .stage_fetch          (stage_fetch),
    .stage_fetch_addr     (stage_fetch_addr),
    .stage_fetch_channels (stage_fetch_channels),
    .last_in_flight       (last_in_flight),
    .wb_rd_en             (wb_rd_en),
    .wb_rd_addr           (wb_rd_addr),
    .step_valid           (step_valid),
    .step_first           (step_first),
    .step_last            (step_last),
    .step_last_group      (step_last_group),
    .step_act             (step_act),
    .se_weights           (se_weights)
  );

  // MAC ARRAY
  logic        capture_pending;
  logic [5:0]  drain_left;
  logic        drain_go;
  logic        drain_real;
  logic        param_available;
  logic [4:0]  channels_available;
  logic        sum_valid;
  logic [31:0] sum;

  anthurium_mac_array u_array (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_last_group (step_last_group),
    .step_act        (step_act),
    .bank_weights    (wb_rd_data),
    .se_weights      (se_weights),
    .se_mode         (run_se && !cfg.stage_se),
    .slots_last      (slots_last_q),
    .real_last       (real_last_q),
    .drain_hold      (run_se && !param_available),
    .capture_pending (capture_pending),
    .drain_left      (drain_left),
    .drain_go        (drain_go),
    .drain_real      (drain_real),
    .out_valid       (sum_valid),
    .out_acc         (sum)
  );

  // In the SE phases the drain waits for its parameters, so a group's last
  // step goes only when the previous drain can finish before the capture. The
  // check is registered to keep it off the decoder's ready path. Staged steps
  // can follow each other in consecutive cycles, so a last step issued in the
  // same cycle or still on its way to the array counts as pending. A streamed
  // last step needs a parameter beat before the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      se_drain_ok <= 1'b0;
    end else begin
      se_drain_ok <= !capture_pending && !last_in_flight && drain_left <= 6'd5 &&
                     drain_left <= {1'b0, channels_available};
    end
  end

  // PARAMETERS
  logic [31:0] bias;
  logic [15:0] mult;
  logic [5:0]  shift;

  anthurium_param_fetch u_params (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .init               (init),
    .flush              (flush),
    .fetch_on           (run_exp || run_proj),
    .base               (param_base_q),
    .words_m1           (param_words_m1_q),
    .last_channels      (param_last_channels_q),
    .rd_go_next         (rd_go_next),
    .rd_pair_next       (rd_pair_next),
    .fetch_priority     (fetch_priority),
    .fetch_pair         (fetch_pair),
    .prd_en             (wb_prd_en),
    .prd_addr           (wb_prd_addr),
    .prd_data           (wb_prd_data),
    .commit             (commit),
    .commit_words       (commit_words),
    .param_ready        (param_ready),
    .stage_load         (stage_fetch),
    .stage_addr         (stage_fetch_addr),
    .stage_channels     (stage_fetch_channels),
    .se_push            (se_param_push),
    .se_data            (se_data),
    .se_channels        (se_param_channels),
    .se_room            (se_param_room),
    .channels_available (channels_available),
    .consume            (drain_go && drain_real),
    .param_available    (param_available),
    .bias               (bias),
    .mult               (mult),
    .shift              (shift)
  );

  // REQUANTIZER
  logic       result_valid;
  logic [7:0] result;

  anthurium_requantizer u_requantizer (
    .clk              (clk),
    .rst_n            (rst_n),
    .init             (init),
    .flush            (flush),
    .mode_exp         (run_exp),
    .mode_proj        (run_proj),
    .mode_fc1         (run_fc1),
    .mode_fc2         (run_fc2),
    .residual         (cfg.residual),
    .zp_exp           (cfg.zp_exp),
    .zp_out           (cfg.zp_out),
    .zp_in            (cfg.zp_in),
    .cout_m1          (6'(cfg.cout - 8'd1)),
    .in_valid         (sum_valid),
    .acc              (sum),
    .bias             (bias),
    .mult             (mult),
    .shift            (shift),
    .residual_index   (residual_index),
    .residual_byte    (residual_byte),
    .residual_release (residual_release),
    .out_valid        (result_valid),
    .out_byte         (result)
  );

  // RESULT SINKS
  anthurium_lb_writer u_lb_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .init        (init && exp_q),
    .cexp        (cfg.cexp),
    .words       (geom.dw_words),
    .height      (cfg.height),
    .rows        (rows_q),
    .strips      (strips_q),
    .width_first (walk_first_q),
    .width_mid   (width_mid_q),
    .width_last  (width_last_q),
    .strip_start (strip_start),
    .in_valid    (result_valid && run_exp),
    .in_byte     (result),
    .lb_wr_valid (lb_wr_valid),
    .lb_wr_row   (lb_wr_row),
    .lb_wr_addr  (lb_wr_addr),
    .lb_wr_data  (lb_wr_data),
    .exp_strip   (exp_strip),
    .exp_row     (exp_row),
    .exp_col     (exp_col),
    .exp_done    (exp_done)
  );

  anthurium_squeeze_reg u_squeeze (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .init     (init || flush),
    .csq_m1   (6'(cfg.csq - 8'd1)),
    .wr_valid (result_valid && run_fc1),
    .wr_byte  (result),
    .rd_index (squeeze_index),
    .rd_byte  (squeeze_byte),
    .fc1_done (fc1_done)
  );

  anthurium_gate_writer u_gate_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (init || flush),
    .cexp_m1      (8'(cfg.cexp - 9'd1)),
    .in_valid     (result_valid && run_fc2),
    .in_gate      (result),
    .pool_wr_en   (pool_wr_en),
    .pool_wr_addr (pool_wr_addr),
    .pool_wr_data (pool_wr_data),
    .fc2_done     (fc2_done)
  );

  anthurium_output_packer u_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .proj_init        (init && proj_q),
    .reject_init      (init && reject_q),
    .run_proj         (run_proj),
    .cout_m1          (6'(cfg.cout - 8'd1)),
    .pixels           (pixels_q),
    .cfg              (cfg),
    .reject_in_done   (reject_in_done),
    .in_valid         (result_valid && run_proj),
    .in_byte          (result),
    .reserve          (reserve),
    .reserve_beats    (reserve_beats),
    .free_beats       (out_free),
    .act_out_tdata    (act_out_tdata),
    .act_out_tvalid_q (act_out_tvalid_q),
    .act_out_tlast    (act_out_tlast),
    .act_out_tready   (act_out_tready),
    .proj_done        (proj_done),
    .reject_done      (reject_done)
  );

endmodule
