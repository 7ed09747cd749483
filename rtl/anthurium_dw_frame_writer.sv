// Packs finished depthwise words into frame-buffer words, merging partial words and strip edges.
module anthurium_dw_frame_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         strip_edges,     // more than one strip, so run edges need read-modify-write

  input  logic         pair_valid,      // lanes 2k and 2k+1 of a word, k counting up from 0
  input  logic [7:0]   pair_even,
  input  logic [7:0]   pair_odd,
  input  logic [4:0]   word_count,
  input  logic [15:0]  word_byte,
  input  logic         word_run_end,
  output logic         busy,

  output logic         fb_en,
  output logic         fb_we,
  output logic [10:0]  fb_addr,
  output logic [127:0] fb_wdata,
  input  logic [127:0] fb_rd_data
);

  typedef enum logic [1:0] {
    IDLE,
    COMBINE,
    READ_WAIT,
    WRITE
  } state_t;

  state_t state;

  function automatic logic [127:0] byte_mask(input logic [15:0] mask);
    for (int b = 0; b < 16; b++) begin
      byte_mask[8*b +: 8] = {8{mask[b]}};
    end
  endfunction

  // ALIGNMENT
  // Lane j of a word starting at byte offset o lands in position (o + j) mod
  // 16. Positions from o up belong to the word at word_byte / 16, those below
  // o to the word after it. Each position takes its byte straight from the
  // pair that carries its lane.
  logic [2:0]   pair;
  logic         word_valid;
  logic [127:0] rot_data;

  assign word_valid = pair_valid && pair == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= '0;
    end else if (pair_valid) begin
      pair <= pair + 3'd1;
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_position
    logic [3:0] lane;
    logic       position_clk;
    logic [7:0] position_byte;

    assign lane = 4'(p) - word_byte[3:0];

    anthurium_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_valid && lane[3:1] == pair),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      position_byte <= lane[0] ? pair_odd : pair_even;
    end

    assign rot_data[8*p +: 8] = position_byte;
  end

  logic [15:0]  lane_valid;
  logic [15:0]  aligned_mask;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      lane_valid[j] = 5'(j) < word_count;
    end
    for (int p = 0; p < 16; p++) begin
      logic [3:0] lane;
      lane = 4'(p) - word_byte[3:0];
      aligned_mask[p] = lane_valid[lane];
    end
  end

  logic         aligned_clk;
  logic [15:0]  rot_mask;
  logic [15:0]  rot_lower;
  logic [4:0]   rot_end;
  logic [10:0]  rot_word;
  logic         rot_run_end;

  anthurium_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    rot_mask <= aligned_mask;
    rot_lower <= 16'hffff << word_byte[3:0];
    rot_end <= 5'(word_byte[3:0]) + word_count;
    rot_word <= word_byte[14:4];
    rot_run_end <= word_run_end;
  end

  // MERGE
  logic [15:0]  merge_mask;
  logic [127:0] merge_data;
  logic [10:0]  merge_word;
  logic [15:0]  joined_mask;
  logic [127:0] joined_data;
  logic         complete;

  assign joined_mask = merge_mask | (rot_mask & rot_lower);
  // Bytes of lanes beyond word_count hold whatever the requantizers made of
  // them, so they are masked here.
  assign joined_data = (merge_data & byte_mask(merge_mask)) | (rot_data & byte_mask(rot_mask & rot_lower));
  assign complete = rot_end[4];

  // OPERATION LAUNCH
  // A word is written at once when it is whole or when there is a single
  // strip. Otherwise the bytes outside its mask come from the frame buffer.
  logic         launch;
  logic [127:0] launch_data;
  logic [15:0]  launch_mask;
  logic [10:0]  launch_word;
  logic         launch_read;
  logic         flush_pending;

  always_comb begin
    if (state == COMBINE) begin
      launch = complete || rot_run_end;
      launch_data = joined_data;
      launch_mask = joined_mask;
      launch_word = rot_word;
    end else begin
      launch = state == WRITE && flush_pending;
      launch_data = merge_data & byte_mask(merge_mask);
      launch_mask = merge_mask;
      launch_word = merge_word;
    end
  end

  assign launch_read = strip_edges && !(&launch_mask);

  // MERGE REGISTER
  logic merge_clk;
  logic merge_load;

  assign merge_load = state == COMBINE && !(rot_run_end && !complete);

  anthurium_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (complete) begin
      merge_data <= rot_data;
      merge_word <= rot_word + 11'd1;
    end else begin
      merge_data <= joined_data;
      merge_word <= rot_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_mask <= '0;
      flush_pending <= 1'b0;
    end else if (state == COMBINE) begin
      if (complete) begin
        merge_mask <= rot_mask & ~rot_lower;
      end else if (rot_run_end) begin
        merge_mask <= '0;
      end else begin
        merge_mask <= joined_mask;
      end
      flush_pending <= complete && rot_run_end && rot_end != 5'd16;
    end else if (launch) begin
      merge_mask <= '0;
      flush_pending <= 1'b0;
    end
  end

  // FRAME-BUFFER PORT
  logic       data_clk;
  logic [1:0] wait_count;
  logic [15:0] op_mask;
  logic       read_back;

  assign read_back = state == READ_WAIT && wait_count == 2'd3;

  anthurium_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (launch || read_back),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (launch) begin
      fb_wdata <= launch_data;
    end else begin
      fb_wdata <= (fb_rd_data & ~byte_mask(op_mask)) | (fb_wdata & byte_mask(op_mask));
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      fb_addr <= launch_word;
      op_mask <= launch_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fb_en <= 1'b0;
      fb_we <= 1'b0;
      wait_count <= '0;
    end else begin
      fb_en <= 1'b0;
      fb_we <= 1'b0;
      wait_count <= wait_count + 2'd1;
      if (launch) begin
        fb_en <= 1'b1;
        fb_we <= !launch_read;
        state <= launch_read ? READ_WAIT : WRITE;
        wait_count <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (word_valid) begin
              state <= COMBINE;
            end
          end
          READ_WAIT: begin
            if (read_back) begin
              fb_en <= 1'b1;
              fb_we <= 1'b1;
              state <= WRITE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign busy = state != IDLE;

  // CHECKS
  // Words are at least 15 cycles apart and a run is contiguous, so a partial
  // word in the merge register is always the one the next word continues.
  assert property (@(posedge clk) disable iff (!rst_n) word_valid |-> state == IDLE);
  assert property (@(posedge clk) disable iff (!rst_n) pair_valid |-> state != COMBINE);
  assert property (@(posedge clk) disable iff (!rst_n)
    state == COMBINE && merge_mask != '0 |-> merge_word == rot_word && (merge_mask & rot_lower) == '0);

endmodule
