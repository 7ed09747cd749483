// Issues the tap and parameter reads of each output pixel and times the lanes and requantizers behind them.
module anthurium_dw_issue
  import anthurium_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  words,            // 16-channel words a pixel
  input  logic [4:0]  last_count,       // channels in the last word

  // PIXEL FROM THE CONTROLLER
  input  logic        pixel_start,
  input  logic [7:0]  pixel_strip,
  input  logic [7:0]  pixel_min_row,
  input  logic        pixel_top,
  input  logic        pixel_bottom,
  input  logic        pixel_left,
  input  logic        pixel_right,
  input  logic [9:0]  pixel_line_base,  // line-buffer address of the left column, group 0
  input  logic [15:0] pixel_byte_base,
  input  logic        pixel_first,
  input  logic        pixel_run_end,
  output logic        accept,
  output logic        busy,
  output logic [7:0]  strip,
  output logic [7:0]  min_row,
  input  logic [7:0]  dw_strip,         // as the expansion sees them, for the checks
  input  logic [7:0]  dw_min_row,

  // READ REQUESTS
  output logic        lb_rd_en,
  output logic [1:0]  lb_rd_row,
  output logic [7:0]  lb_rd_addr,
  output logic        prm_rd_en,
  output logic [7:0]  prm_rd_addr,

  // LANE TIMING
  output logic        operand_load,
  output logic        operand_pad,
  output logic [5:0]  param_load,
  output logic        partial_load,
  output logic        product_load,
  output logic        accum_load,
  output logic        operand_first,
  output logic        hold_load,
  output logic        pipe_busy,

  // REQUANTIZER TIMING
  output logic        select_valid,
  output logic [2:0]  select_pair,
  output logic [9:0]  requant_load,     // bias stage first, output stage last
  output logic        pair_valid,       // a channel pair on the requantizer outputs
  output logic        pair_ahead,       // the same, four cycles earlier

  // FINISHED WORD
  output logic [3:0]  word_group,
  output logic [4:0]  word_count,
  output logic [15:0] word_byte,
  output logic        word_run_end,
  output logic        word_first
);

  localparam logic [3:0] LAST_PHASE = 4'd14;
  localparam logic [3:0] TAP_PHASES = 4'd9;
  localparam logic [3:0] HOLD_PHASE = 4'd11;

  // PIXEL REGISTERS
  logic       pixel_clk;
  logic [1:0] row_base;
  logic       top;
  logic       bottom;
  logic       left;
  logic       right;
  logic       first;
  logic       run_end;

  anthurium_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_start),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    strip <= pixel_strip;
    min_row <= pixel_min_row;
    row_base <= pixel_min_row[1:0] - 2'(pixel_top);
    top <= pixel_top;
    bottom <= pixel_bottom;
    left <= pixel_left;
    right <= pixel_right;
    first <= pixel_first;
    run_end <= pixel_run_end;
  end

  // PHASE AND GROUP COUNTERS
  // The counters rest at zero while idle, so a new pixel needs no load.
  logic [3:0] phase;
  logic [3:0] group;
  logic [4:0] last_group;
  logic       last_cycle;
  logic [7:0] prm_addr;
  logic [9:0] group_base;
  logic [15:0] byte_addr;

  assign last_group = words - 5'd1;
  assign last_cycle = busy && phase == LAST_PHASE && 5'(group) == last_group;
  assign accept = !busy || last_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= '0;
      group <= '0;
      prm_addr <= '0;
    end else begin
      if (pixel_start) begin
        busy <= 1'b1;
      end else if (last_cycle) begin
        busy <= 1'b0;
      end
      if (busy) begin
        if (phase == LAST_PHASE) begin
          phase <= '0;
          group <= last_cycle ? 4'd0 : group + 4'd1;
        end else begin
          phase <= phase + 4'd1;
        end
        prm_addr <= last_cycle ? 8'd0 : prm_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_start) begin
      group_base <= pixel_line_base;
      byte_addr <= pixel_byte_base;
    end else if (busy && phase == LAST_PHASE) begin
      group_base <= group_base + 10'd1;
      byte_addr <= byte_addr + 16'd16;
    end
  end

  // TAP POSITION
  logic [1:0] dy;
  logic [1:0] dx;
  logic [9:0] column_offset;
  logic [9:0] tap_addr;
  logic       is_tap;
  logic       in_frame;

  always_comb begin
    case (phase)
      4'd0, 4'd1, 4'd2: dy = 2'd0;
      4'd3, 4'd4, 4'd5: dy = 2'd1;
      default:          dy = 2'd2;
    endcase
    case (phase)
      4'd0, 4'd3, 4'd6: dx = 2'd0;
      4'd1, 4'd4, 4'd7: dx = 2'd1;
      default:          dx = 2'd2;
    endcase
    case (dx)
      2'd0:    column_offset = 10'd0;
      2'd1:    column_offset = 10'(words);
      default: column_offset = 10'({words, 1'b0});
    endcase
  end

  assign tap_addr = group_base + column_offset;
  assign is_tap = phase < TAP_PHASES;
  assign in_frame = !(dy == 2'd0 && top) && !(dy == 2'd2 && bottom)
               && !(dx == 2'd0 && left) && !(dx == 2'd2 && right);

  // REQUEST REGISTERS
  logic       request_pad;
  logic [3:0] request_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_rd_en <= 1'b0;
      prm_rd_en <= 1'b0;
    end else begin
      lb_rd_en <= busy && is_tap && in_frame;
      prm_rd_en <= busy;
    end
    if (busy) begin
      lb_rd_row <= row_base + dy;
      lb_rd_addr <= tap_addr[7:0];
      prm_rd_addr <= prm_addr;
      request_phase <= phase;
      request_pad <= !in_frame;
    end
  end

  // READ DATA ALIGNMENT
  logic [2:0] data_valid;
  logic [3:0] data_phase [3];
  logic [2:0] data_pad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[1:0], prm_rd_en};
    end
    data_phase[0] <= request_phase;
    data_phase[1] <= data_phase[0];
    data_phase[2] <= data_phase[1];
    data_pad <= {data_pad[1:0], request_pad};
  end

  assign operand_load = data_valid[2] && data_phase[2] < TAP_PHASES;
  assign operand_pad = data_pad[2];

  for (genvar j = 0; j < 6; j++) begin : g_param_load
    assign param_load[j] = data_valid[2] && data_phase[2] == TAP_PHASES + 4'(j);
  end

  // LANE STAGE ENABLES
  // The last tap reaches the accumulators three cycles after its data, so they
  // move to the holding register in the cycle after phase 11's data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_load <= 1'b0;
      product_load <= 1'b0;
      accum_load <= 1'b0;
      hold_load <= 1'b0;
    end else begin
      partial_load <= operand_load;
      product_load <= partial_load;
      accum_load <= product_load;
      hold_load <= data_valid[2] && data_phase[2] == HOLD_PHASE;
    end
    operand_first <= data_phase[2] == 4'd0;
  end

  // REQUANTIZER SEQUENCE
  // Both requantizers take one channel pair a cycle from the holding
  // register, eight pairs a word.
  localparam int STAGES = 10;

  logic [STAGES-1:0] stage_valid;
  logic [1:0]        select_first;     // pair 0 selected one and two cycles ago

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_pair <= '0;
      stage_valid <= '0;
      select_first <= '0;
    end else begin
      if (hold_load) begin
        select_valid <= 1'b1;
      end else if (select_pair == 3'd7) begin
        select_valid <= 1'b0;
      end
      if (select_valid) begin
        select_pair <= select_pair + 3'd1;
      end
      stage_valid <= {stage_valid[STAGES-2:0], select_valid};
      select_first <= {select_first[0], select_valid && select_pair == 3'd0};
    end
  end

  assign requant_load = {stage_valid[STAGES-2:0], select_valid};
  assign pair_valid = stage_valid[STAGES-1];
  assign pair_ahead = stage_valid[STAGES-5];

  assign pipe_busy = prm_rd_en || (|data_valid) || partial_load || product_load || accum_load || hold_load
                  || select_valid || (|stage_valid);

  // WORD DESCRIPTOR
  // Captured with the last parameter request and again two cycles after the
  // first pair is selected, since up to two words are in flight behind the
  // requests. The second capture waits until the last pair of the word before
  // leaves the requantizers.
  logic        middle_clk;
  logic        word_clk;
  logic [3:0]  middle_group;
  logic [4:0]  middle_count;
  logic [15:0] middle_byte;
  logic        middle_run_end;
  logic        middle_first;
  logic        word_load;

  assign word_load = select_first[1];

  anthurium_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (busy && phase == LAST_PHASE),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_group <= group;
    middle_count <= last_cycle ? last_count : 5'd16;
    middle_byte <= byte_addr;
    middle_run_end <= last_cycle && run_end;
    middle_first <= first;
  end

  anthurium_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_group <= middle_group;
    word_count <= middle_count;
    word_byte <= middle_byte;
    word_run_end <= middle_run_end;
    word_first <= middle_first;
  end

  // CHECKS
  // The expansion may write rows up to dw_min_row + 3 of strip dw_strip, so a
  // read below dw_min_row could meet a row that is being replaced.
  logic [8:0] read_row;

  assign read_row = 9'(min_row) + 9'(dy) - 9'(top);

  assert property (@(posedge clk) disable iff (!rst_n)
    busy && is_tap && in_frame |-> strip == dw_strip && read_row >= 9'(dw_min_row));

  // The descriptor moves on only while no pair of the word before is still
  // inside the requantizers, but for the one at their output.
  assert property (@(posedge clk) disable iff (!rst_n)
    word_load |-> stage_valid[STAGES-2:2] == '0);

endmodule
