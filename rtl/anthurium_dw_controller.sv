// Walks the depthwise output pixels strip by strip and starts each one once its input is in the line buffer.
module anthurium_dw_controller
  import anthurium_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  layer_cfg_t  cfg,
  input  layer_geom_t geom,
  input  logic        exp_start,
  output logic        dw_done,

  // EXPANSION PROGRESS AND HAND-OVER
  input  logic [7:0]  exp_strip,
  input  logic [7:0]  exp_row,
  input  logic [7:0]  exp_col,
  input  logic        lb_wr_pending,
  output logic [7:0]  dw_strip,
  output logic [7:0]  dw_min_row,

  // ISSUE
  input  logic        issue_accept,
  input  logic        issue_busy,
  input  logic [7:0]  issue_strip,
  input  logic [7:0]  issue_min_row,
  input  logic        drain_busy,       // lane pipeline, frame writer or pooling still at work
  output logic        pixel_start,
  output logic [7:0]  pixel_strip,
  output logic [7:0]  pixel_min_row,
  output logic        pixel_top,
  output logic        pixel_bottom,
  output logic        pixel_left,
  output logic        pixel_right,
  output logic [9:0]  pixel_line_base,
  output logic [15:0] pixel_byte_base,
  output logic        pixel_first,
  output logic        pixel_run_end
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,          // row_bytes = Wout * Cexp by shift and add
    STRIP_NEXT,
    STRIP_EDGES,
    STRIP_LOAD,
    EVAL,           // flags and input needs of the next pixel
    HOLD,           // waiting for the expansion or the issue
    FINISH
  } state_t;

  state_t state;

  // LAYER CONSTANTS
  logic [4:0] words;
  logic [5:0] stride_words;
  logic [8:0] stride;
  logic [7:0] last_row_in;
  logic [7:0] last_col_in;
  logic       single_strip;

  assign words = geom.dw_words;
  assign stride_words = cfg.stride2 ? {words, 1'b0} : {1'b0, words};
  assign stride = cfg.stride2 ? 9'd2 : 9'd1;
  assign last_row_in = cfg.height - 8'd1;
  assign last_col_in = cfg.width - 8'd1;
  assign single_strip = geom.strips == 8'd1;

  // EXPANSION PROGRESS
  // Sampled once more here: a word shown as presented has then been in the
  // line buffer for a cycle, so lb_wr_pending covers it.
  logic [7:0] seen_strip;
  logic [7:0] seen_row;
  logic [7:0] seen_col;

  always_ff @(posedge clk) begin
    seen_strip <= exp_strip;
    seen_row <= exp_row;
    seen_col <= exp_col;
  end

  // The expansion still shows the previous layer's end (strip K) for some
  // cycles after exp_start, so progress counts only once strip 0 is seen.
  logic progress_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n || exp_start) begin
      progress_fresh <= 1'b0;
    end else if (seen_strip == 8'd0) begin
      progress_fresh <= 1'b1;
    end
  end

  // ROW SIZE
  logic        setup_clk;
  logic [15:0] row_bytes;
  logic [15:0] setup_addend;
  logic [7:0]  setup_count;

  anthurium_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (exp_start || state == SETUP),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (state == IDLE) begin
      row_bytes <= '0;
      setup_addend <= 16'(cfg.cexp);
      setup_count <= geom.wout;
    end else begin
      if (setup_count[0]) begin
        row_bytes <= row_bytes + setup_addend;
      end
      setup_addend <= {setup_addend[14:0], 1'b0};
      setup_count <= {1'b0, setup_count[7:1]};
    end
  end

  // STRIP GEOMETRY
  logic        strip_clk;
  logic        strip_update;
  logic [7:0]  strip;
  logic [7:0]  col_first;
  logic [7:0]  col_last;
  logic [8:0]  center_first;
  logic [7:0]  width_left;       // W - 1 - ic0
  logic [15:0] strip_base;
  logic [15:0] next_strip_base;
  logic [8:0]  col_end;
  logic [7:0]  input_first;
  logic        at_left_edge;
  logic [8:0]  local_first;
  logic [9:0]  line_first;

  assign strip_update = exp_start || state == STRIP_NEXT
                     || state == STRIP_EDGES || state == STRIP_LOAD;

  anthurium_clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (strip_update),
    .test_enable (scan_en),
    .gated_clk   (strip_clk)
  );

  assign col_end = 9'(col_first) + 9'(cfg.strip_cols);
  assign at_left_edge = center_first == 9'd0;
  assign input_first = at_left_edge ? 8'd0 : center_first[7:0] - 8'd1;
  assign local_first = at_left_edge ? 9'd0 : 9'd1;
  assign line_first = at_left_edge ? -10'(words) : 10'd0;

  always_ff @(posedge strip_clk) begin
    case (state)
      IDLE: begin
        col_first <= '0;
        strip_base <= '0;
      end
      STRIP_NEXT: begin
        col_first <= col_end[7:0];
        strip_base <= next_strip_base;
      end
      STRIP_EDGES: begin
        col_last <= (col_end > 9'(geom.wout)) ? geom.wout - 8'd1 : col_end[7:0] - 8'd1;
        center_first <= cfg.stride2 ? {col_first, 1'b0} : {1'b0, col_first};
      end
      default: begin
        width_left <= last_col_in - input_first;
      end
    endcase
  end

  // PIXEL POSITION
  logic        pixel_clk;
  logic [7:0]  row;
  logic [7:0]  col;
  logic [8:0]  row_center;       // s*r
  logic [8:0]  center;           // s*c
  logic [8:0]  local_center;     // s*c - ic0
  logic [15:0] row_byte_base;
  logic        last_col;
  logic        last_row;
  logic        last_strip;
  logic [15:0] next_row_byte;

  anthurium_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (state == STRIP_LOAD || pixel_start),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  assign next_row_byte = row_byte_base + row_bytes;

  always_ff @(posedge pixel_clk) begin
    if (state == STRIP_LOAD || (last_col && !last_row)) begin
      col <= col_first;
      center <= center_first;
      local_center <= local_first;
      pixel_line_base <= line_first;
    end else begin
      col <= col + 8'd1;
      center <= center + stride;
      local_center <= local_center + stride;
      pixel_line_base <= pixel_line_base + 10'(stride_words);
    end

    if (state == STRIP_LOAD) begin
      row <= '0;
      row_center <= '0;
      pixel_byte_base <= strip_base;
      row_byte_base <= strip_base;
    end else if (last_col) begin
      row <= row + 8'd1;
      row_center <= row_center + stride;
      pixel_byte_base <= next_row_byte;
      row_byte_base <= next_row_byte;
    end else begin
      pixel_byte_base <= pixel_byte_base + 16'(cfg.cexp);
    end

    // The next strip starts right after the last pixel of this strip's first row.
    if (state == HOLD && last_col && row == 8'd0) begin
      next_strip_base <= pixel_byte_base + 16'(cfg.cexp);
    end
  end

  // PIXEL FLAGS AND INPUT NEEDS
  logic       flags_clk;
  logic [7:0] need_row;
  logic [7:0] need_col;

  anthurium_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (state == EVAL),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    pixel_top <= row_center == 9'd0;
    pixel_bottom <= row_center >= 9'(last_row_in);
    pixel_left <= center == 9'd0;
    pixel_right <= center >= 9'(last_col_in);
    need_row <= (row_center >= 9'(last_row_in)) ? last_row_in : row_center[7:0] + 8'd1;
    need_col <= (center >= 9'(last_col_in)) ? width_left : local_center[7:0] + 8'd1;
    last_col <= col == col_last;
    last_row <= row == geom.hout - 8'd1;
    last_strip <= strip == geom.strips - 8'd1;
    pixel_first <= strip == 8'd0 && row == 8'd0 && col == 8'd0;
    pixel_run_end <= col == col_last && (!single_strip || row == geom.hout - 8'd1);
  end

  assign pixel_strip = strip;

  // READY
  // Registered from the pixel flags of the previous cycle, and only in HOLD,
  // so a pixel never starts on the flags of the one before it.
  logic ready;
  logic input_presented;

  always_comb begin
    if (seen_strip != strip) begin
      input_presented = seen_strip > strip;
    end else if (seen_row != need_row) begin
      input_presented = seen_row > need_row;
    end else begin
      input_presented = seen_col > need_col;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= state == HOLD && progress_fresh && input_presented && !lb_wr_pending;
    end
  end

  assign pixel_start = state == HOLD && ready && issue_accept;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      strip <= '0;
      pixel_min_row <= '0;
      dw_done <= 1'b0;
    end else begin
      dw_done <= 1'b0;
      case (state)
        IDLE: begin
          if (exp_start) begin
            state <= SETUP;
            strip <= '0;
            pixel_min_row <= '0;
          end
        end
        SETUP: begin
          if (setup_count == 8'd0) begin
            state <= STRIP_EDGES;
          end
        end
        STRIP_NEXT: begin
          state <= STRIP_EDGES;
        end
        STRIP_EDGES: begin
          state <= STRIP_LOAD;
        end
        STRIP_LOAD: begin
          state <= EVAL;
        end
        EVAL: begin
          state <= HOLD;
          pixel_min_row <= (row_center == 9'd0) ? 8'd0 : row_center[7:0] - 8'd1;
        end
        HOLD: begin
          if (pixel_start) begin
            // The minimum row falls back to 0 together with the strip, because
            // the old strip's row would let the expansion run ahead.
            if (!(last_col && last_row)) begin
              state <= EVAL;
            end else begin
              state <= last_strip ? FINISH : STRIP_NEXT;
              strip <= strip + 8'd1;
              pixel_min_row <= '0;
            end
          end
        end
        default: begin
          if (!issue_busy && !drain_busy) begin
            state <= IDLE;
            dw_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // HAND-OVER OUTPUTS
  // While a pixel is being issued its own row and strip hold the line buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dw_strip <= '0;
      dw_min_row <= '0;
    end else begin
      dw_strip <= issue_busy ? issue_strip : strip;
      dw_min_row <= issue_busy ? issue_min_row : pixel_min_row;
    end
  end

endmodule
