// Raster walk over the strips, rows and strip-local columns of a frame.
module anthurium_strip_walker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       advance,
  input  logic [7:0] rows,
  input  logic [7:0] strips,
  input  logic [7:0] width_first,   // the whole width when there is one strip
  input  logic [7:0] width_mid,
  input  logic [7:0] width_last,
  output logic [7:0] strip,
  output logic [7:0] row,
  output logic [7:0] col,
  output logic       last_col,
  output logic       last_row,
  output logic       last_pixel,
  output logic       done
);

  logic [7:0] width_m1_q;
  logic       last_strip_q;
  logic       next_strip_last;

  assign last_col = col == width_m1_q;
  assign last_row = row == rows - 8'd1;
  assign last_pixel = last_col && last_row && last_strip_q;
  assign next_strip_last = strip + 8'd2 == strips;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip <= '0;
      row <= '0;
      col <= '0;
      width_m1_q <= '0;
      last_strip_q <= 1'b0;
      done <= 1'b1;
    end else if (start) begin
      strip <= '0;
      row <= '0;
      col <= '0;
      width_m1_q <= width_first - 8'd1;
      last_strip_q <= strips == 8'd1;
      done <= 1'b0;
    end else if (advance) begin
      if (!last_col) begin
        col <= col + 8'd1;
      end else begin
        col <= '0;
        if (!last_row) begin
          row <= row + 8'd1;
        end else begin
          row <= '0;
          if (last_strip_q) begin
            done <= 1'b1;
          end else begin
            strip <= strip + 8'd1;
            width_m1_q <= next_strip_last ? width_last - 8'd1 : width_mid - 8'd1;
            last_strip_q <= next_strip_last;
          end
        end
      end
    end
  end

endmodule
