// Step issue for the array: operand readiness, group pacing and the SE beat order.
module anthurium_pw_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init,
  input  logic         flush,
  input  logic         run_exp,
  input  logic         run_proj,
  input  logic         run_se,
  input  logic         staged,          // SE weights come from the banks
  input  logic         residual,

  // PHASE CONSTANTS
  input  logic [7:0]   steps_m1,        // inputs of a group, less one
  input  logic [2:0]   groups_m1,
  input  logic [5:0]   slots_last,      // drain slots of the last group
  input  logic [5:0]   channels_last,   // channels of the last group
  input  logic [3:0]   words_last,      // parameter words of the last group
  input  logic [1:0]   beats_last,      // output beats of the last group
  input  logic [9:0]   weight_base,
  input  logic [2:0]   pin,
  input  logic [7:0]   rows,
  input  logic [7:0]   strips,
  input  logic [7:0]   width_first,
  input  logic [7:0]   width_mid,
  input  logic [7:0]   width_last,

  // LINE-BUFFER HAND-OVER
  input  logic [7:0]   dw_strip,
  input  logic [7:0]   dw_min_row,
  output logic         strip_start,

  // PIXEL BUFFER
  input  logic [5:0]   slot_beats,
  input  logic [1:0]   slot_busy,
  output logic         pixel_slot,
  output logic [5:0]   pixel_index,
  input  logic [7:0]   pixel_byte,
  output logic         pixel_release,
  output logic         pixel_retain,

  // ACTIVATION SOURCE
  input  logic         act_available,
  input  logic [7:0]   act_head,
  output logic         act_pop,

  // PARAMETERS
  input  logic         param_ready,
  input  logic         fetch_priority,
  input  logic [1:0]   fetch_pair,
  output logic         commit,
  output logic [3:0]   commit_words,
  output logic         rd_go_next,
  output logic [1:0]   rd_pair_next,

  // OUTPUT CREDITS
  input  logic [1:0]   out_free,
  output logic         reserve,
  output logic [1:0]   reserve_beats,

  // SE BEATS
  input  logic         se_valid,
  input  logic [127:0] se_data,
  output logic         se_ready,
  input  logic         se_drain_ok,
  input  logic         se_param_room,
  output logic         se_param_push,
  output logic [1:0]   se_param_channels,

  // STAGED SE
  input  logic [10:0]  stage_end,
  output logic         stage_fetch,
  output logic [9:0]   stage_fetch_addr,
  output logic [5:0]   stage_fetch_channels,
  output logic         last_in_flight,

  // ARRAY
  output logic         wb_rd_en,
  output logic [9:0]   wb_rd_addr,
  output logic         step_valid,
  output logic         step_first,
  output logic         step_last,
  output logic         step_last_group,
  output logic [7:0]   step_act,
  output logic [255:0] se_weights
);

  // STEP POSITION
  logic [7:0] step_q;
  logic [2:0] group_q;
  logic       step_last_q;
  logic       group_last_q;
  logic       pixel_first_q;
  logic [9:0] addr_q;
  logic [5:0] hold_q;
  logic       advance;
  logic       group_end;
  logic       pixel_end;

  // PIXEL WALK
  logic [7:0] walk_strip;
  logic [7:0] walk_row;
  logic [7:0] walk_col;
  logic       walk_done;

  anthurium_strip_walker u_issue_walk (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (init),
    .advance     (pixel_end && !run_se),
    .rows        (rows),
    .strips      (strips),
    .width_first (width_first),
    .width_mid   (width_mid),
    .width_last  (width_last),
    .strip       (walk_strip),
    .row         (walk_row),
    .col         (walk_col),
    .last_col    (),
    .last_row    (),
    .last_pixel  (),
    .done        (walk_done)
  );

  // READINESS
  logic [2:0] beats;
  logic       handover_ok;
  logic       residual_ok;
  logic       credit_ok;
  logic       last_ok;
  logic       operand_ok;
  logic       yield;
  logic       go;
  logic [1:0] group_beats;

  assign beats = pixel_slot ? slot_beats[5:3] : slot_beats[2:0];
  assign handover_ok = dw_strip == walk_strip && {1'b0, walk_row} <= {1'b0, dw_min_row} + 9'd3;
  assign residual_ok = !residual || !slot_busy[pixel_slot] && beats >= (group_last_q ? pin : 3'd2);
  assign group_beats = group_last_q ? beats_last : 2'd2;
  assign credit_ok = out_free >= group_beats;
  assign last_ok = !step_last_q || hold_q == 6'd0 && param_ready && (run_exp || credit_ok && residual_ok);
  assign operand_ok = run_exp ? beats == pin && (!pixel_first_q || handover_ok) : act_available;
  assign yield = fetch_priority && addr_q[1:0] == fetch_pair;

  // STAGED SE STEPS
  // A group issues once all of its pair-words are staged, its weights one a
  // step. Its parameter words are then fetched on the parameter port while
  // the next group runs, and the array yields whenever that fetch wants its
  // pair. The check is made while the group waits at its first step, where
  // addr_q is the group's first pair-word. Once set, the flag holds until the
  // group's last step, because the check is never made again after the first
  // step. Only a flush or init clears it early.
  logic        stage_mode;
  logic        direct;
  logic [8:0]  span_full_q;      // pair-words of a full group
  logic [8:0]  span_last_q;
  logic [10:0] group_limit;      // one past the group's last pair-word
  logic        group_staged_q;
  logic        stage_done_q;
  logic        stage_go;
  logic [3:0]  group_words;

  assign stage_mode = run_se && staged;
  assign direct = run_se && !staged;
  assign group_words = group_last_q ? words_last : 4'd8;
  assign group_limit = 11'(addr_q) + 11'(group_last_q ? span_last_q : span_full_q);
  assign stage_go = stage_mode && !stage_done_q && group_staged_q && act_available &&
                    (!step_last_q || se_drain_ok) && !yield;

  always_ff @(posedge clk) begin
    span_full_q <= 9'(steps_m1) + 9'd9;
    span_last_q <= 9'(steps_m1) + 9'd1 + 9'(words_last);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init || flush) begin
      group_staged_q <= 1'b0;
      stage_done_q <= 1'b0;
    end else begin
      if (stage_go && step_last_q) begin
        group_staged_q <= 1'b0;
      end else if (stage_mode && step_q == 8'd0 && !group_staged_q) begin
        group_staged_q <= stage_end >= group_limit;
      end
      if (stage_go && step_last_q && group_last_q) begin
        stage_done_q <= 1'b1;
      end
    end
  end

  assign stage_fetch = stage_go && step_last_q;
  assign stage_fetch_addr = addr_q + 10'd1;
  assign stage_fetch_channels = group_last_q ? channels_last : 6'd32;

  assign go = (run_exp || run_proj) && !walk_done && operand_ok && last_ok && !yield;

  // SE BEAT ORDER
  // Each step takes an even and an odd weight beat. The group's parameter
  // beats follow its last step.
  typedef enum logic [1:0] {
    SE_EVEN,
    SE_ODD,
    SE_PARAM,
    SE_DONE
  } se_state_t;

  se_state_t  se_state_q;
  logic [5:0] se_channels_q;      // parameter channels still to come
  logic       se_fire;
  logic       se_go;
  logic       se_step_ok;

  assign se_step_ok = act_available && (!step_last_q || se_drain_ok);
  assign se_ready = direct && (se_state_q == SE_EVEN || se_state_q == SE_ODD && se_step_ok ||
                               se_state_q == SE_PARAM && se_param_room);
  assign se_fire = se_valid && se_ready;
  assign se_go = se_fire && se_state_q == SE_ODD;
  assign se_param_push = se_fire && se_state_q == SE_PARAM;
  assign se_param_channels = se_channels_q == 6'd1 ? 2'd1 : 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || init || flush) begin
      se_state_q <= SE_EVEN;
      se_channels_q <= '0;
    end else if (se_fire) begin
      case (se_state_q)
        SE_EVEN: begin
          se_state_q <= SE_ODD;
        end
        SE_ODD: begin
          if (step_last_q) begin
            se_state_q <= SE_PARAM;
            se_channels_q <= group_last_q ? channels_last : 6'd32;
          end else begin
            se_state_q <= SE_EVEN;
          end
        end
        default: begin
          se_channels_q <= se_channels_q - 6'(se_param_channels);
          if (se_channels_q <= 6'd2) begin
            se_state_q <= group_last_q ? SE_DONE : SE_EVEN;
          end
        end
      endcase
    end
  end

  // SE weights are staged as a full pair-word, level with the bank output.
  logic [127:0] se_half [2];

  for (genvar h = 0; h < 2; h++) begin : g_se_half
    logic         se_clk;
    logic [127:0] half_q;

    anthurium_clock_gate u_se_gate (
      .clk         (clk),
      .enable      (se_fire && se_state_q == (h == 0 ? SE_EVEN : SE_ODD)),
      .test_enable (scan_en),
      .gated_clk   (se_clk)
    );

    always_ff @(posedge se_clk) begin
      half_q <= se_data;
    end

    assign se_half[h] = half_q;
  end

  assign se_weights = {se_half[1], se_half[0]};

  // ADVANCE
  // In the streamed SE phases the group index moves on only after the
  // parameter beats, so that the beat order above still sees the finished group.
  assign advance = go || se_go || stage_go;
  assign group_end = advance && step_last_q;
  assign pixel_end = group_end && group_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n || init || flush) begin
      step_q <= '0;
      group_q <= '0;
      step_last_q <= steps_m1 == 8'd0;
      group_last_q <= groups_m1 == 3'd0;
      pixel_first_q <= 1'b1;
      addr_q <= weight_base;
      pixel_slot <= 1'b0;
    end else begin
      if (advance) begin
        step_q <= step_last_q ? 8'd0 : step_q + 8'd1;
        step_last_q <= step_last_q ? steps_m1 == 8'd0 : step_q + 8'd1 == steps_m1;
        if (pixel_end && !run_se) begin
          addr_q <= weight_base;
        end else if (stage_mode && step_last_q) begin
          addr_q <= addr_q + 10'd1 + 10'(group_words);
        end else begin
          addr_q <= addr_q + 10'd1;
        end
        pixel_first_q <= pixel_end;
      end
      if (group_end && !direct || se_param_push && se_channels_q <= 6'd2) begin
        group_q <= group_last_q ? 3'd0 : group_q + 3'd1;
        group_last_q <= group_last_q ? groups_m1 == 3'd0 : group_q + 3'd1 == groups_m1;
      end
      if (pixel_end && !run_se) begin
        pixel_slot <= !pixel_slot;
      end
    end
  end

  // GROUP PACING
  // A group's last step waits until the previous group has had one cycle per
  // drain slot, so its drain is over before the new sums are captured.
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      hold_q <= '0;
    end else if (group_end) begin
      hold_q <= (group_last_q ? slots_last : 6'd32) - 6'd1;
    end else if (hold_q != 6'd0) begin
      hold_q <= hold_q - 6'd1;
    end
  end

  assign pixel_index = step_q[5:0];
  assign pixel_release = pixel_end && run_exp;
  assign pixel_retain = pixel_end && run_proj && residual;
  assign act_pop = go && run_proj || se_go || stage_go;
  assign commit = group_end && !run_se;
  assign commit_words = group_last_q ? words_last : 4'd8;
  assign reserve = group_end && run_proj;
  assign reserve_beats = group_beats;
  assign rd_go_next = go;
  assign rd_pair_next = addr_q[1:0];

  // STEP PIPELINE
  // Bank reads take three cycles, so the step and its activation byte wait
  // three stages before they meet the weights at the array's root.
  localparam int DELAY = 3;

  logic [DELAY-1:0] delay_valid_q;
  logic             delay_first_q [DELAY];
  logic             delay_last_q [DELAY];
  logic             delay_group_q [DELAY];
  logic [7:0]       delay_act_q [DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      delay_valid_q <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[DELAY-2:0], go || stage_go};
    end
    if (!rst_n) begin
      wb_rd_en <= 1'b0;
      strip_start <= 1'b0;
    end else begin
      wb_rd_en <= go || stage_go;
      strip_start <= go && run_exp && pixel_first_q && walk_col == 8'd0 && walk_row == 8'd0 &&
                     walk_strip != 8'd0;
    end
    wb_rd_addr <= addr_q;
    delay_first_q[0] <= step_q == 8'd0;
    delay_last_q[0] <= step_last_q;
    delay_group_q[0] <= group_last_q;
    delay_act_q[0] <= run_exp ? pixel_byte : act_head;
    for (int s = 1; s < DELAY; s++) begin
      delay_first_q[s] <= delay_first_q[s-1];
      delay_last_q[s] <= delay_last_q[s-1];
      delay_group_q[s] <= delay_group_q[s-1];
      delay_act_q[s] <= delay_act_q[s-1];
    end
  end

  // Streamed SE steps enter the root directly, level with their weight beats.
  assign step_valid = direct ? se_go : delay_valid_q[DELAY-1];
  assign step_first = direct ? step_q == 8'd0 : delay_first_q[DELAY-1];
  assign step_last = direct ? step_last_q : delay_last_q[DELAY-1];
  assign step_last_group = direct ? group_last_q : delay_group_q[DELAY-1];
  assign step_act = direct ? act_head : delay_act_q[DELAY-1];

  // A last step still on its way to the array
  logic delay_last_valid;

  always_comb begin
    delay_last_valid = 1'b0;
    for (int s = 0; s < DELAY; s++) begin
      delay_last_valid = delay_last_valid || delay_valid_q[s] && delay_last_q[s];
    end
  end

  assign last_in_flight = stage_go && step_last_q || delay_last_valid;

  // CHECKS
  // A staged group that has passed its check reads only staged pair-words, so a cut
  // that takes them back must flush the phase in the same cycle. addr_q has moved on
  // by one for each step taken. Once the last group has issued, the flag is set again
  // for a group beyond it that never issues, and a cut of the next packet may then
  // take stage_end below that group's limit with no flush, so the check stops there.
  assert property (@(posedge clk) disable iff (!rst_n)
    stage_mode && !stage_done_q && group_staged_q && !flush |-> stage_end >= group_limit - 11'(step_q));

endmodule
