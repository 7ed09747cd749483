// Packs expansion results into 16-channel line-buffer words and reports the expansion position.
module anthurium_lb_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init,
  input  logic [8:0]   cexp,
  input  logic [4:0]   words,          // line-buffer words a pixel
  input  logic [7:0]   height,
  input  logic [7:0]   rows,
  input  logic [7:0]   strips,
  input  logic [7:0]   width_first,
  input  logic [7:0]   width_mid,
  input  logic [7:0]   width_last,
  input  logic         strip_start,

  input  logic         in_valid,
  input  logic [7:0]   in_byte,

  output logic         lb_wr_valid,
  output logic [1:0]   lb_wr_row,
  output logic [7:0]   lb_wr_addr,
  output logic [127:0] lb_wr_data,
  output logic [7:0]   exp_strip,
  output logic [7:0]   exp_row,
  output logic [7:0]   exp_col,
  output logic         exp_done
);

  // WORD ASSEMBLY
  // Every word takes 16 drain slots, and slots above Cexp are written as zero.
  logic [7:0]   slot_q;
  logic [7:0]   byte_value;
  logic         word_end;
  logic         pixel_end;
  logic         word_clk;
  logic [119:0] word_q;

  assign byte_value = {1'b0, slot_q} < cexp ? in_byte : 8'd0;
  assign word_end = in_valid && slot_q[3:0] == 4'hf;
  assign pixel_end = word_end && slot_q[7:4] == 4'(words - 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      slot_q <= '0;
    end else if (in_valid) begin
      slot_q <= pixel_end ? 8'd0 : slot_q + 8'd1;
    end
  end

  anthurium_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_valid && !word_end),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int b = 0; b < 15; b++) begin
      if (slot_q[3:0] == 4'(b)) begin
        word_q[8*b +: 8] <= byte_value;
      end
    end
  end

  // PRESENTATION
  logic [7:0] row;
  logic [7:0] col;
  logic       last_col;
  logic       last_row;
  logic       last_pixel;
  logic [7:0] base_q;
  logic       strip_full_q;
  logic       data_clk;

  anthurium_strip_walker u_present_walk (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (init),
    .advance     (pixel_end),
    .rows        (rows),
    .strips      (strips),
    .width_first (width_first),
    .width_mid   (width_mid),
    .width_last  (width_last),
    .strip       (),
    .row         (row),
    .col         (col),
    .last_col    (last_col),
    .last_row    (last_row),
    .last_pixel  (last_pixel),
    .done        ()
  );

  anthurium_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_end),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    lb_wr_data <= {byte_value, word_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_wr_valid <= 1'b0;
      exp_done <= 1'b0;
    end else begin
      lb_wr_valid <= word_end;
      exp_done <= pixel_end && last_pixel;
    end
    if (word_end) begin
      lb_wr_row <= row[1:0];
      lb_wr_addr <= base_q + 8'(slot_q[7:4]);
    end
  end

  // POSITION
  // After the last pixel of a strip the row reads as H until the array starts
  // the next strip. After the last strip the strip reads as K.
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      base_q <= '0;
      strip_full_q <= 1'b0;
      exp_strip <= '0;
    end else begin
      if (pixel_end) begin
        base_q <= last_col ? 8'd0 : base_q + 8'(words);
        if (last_col && last_row) begin
          strip_full_q <= 1'b1;
        end
      end else if (strip_start) begin
        strip_full_q <= 1'b0;
      end
      if (strip_start || pixel_end && last_pixel) begin
        exp_strip <= exp_strip + 8'd1;
      end
    end
  end

  assign exp_row = strip_full_q ? height : row;
  assign exp_col = col;

endmodule
