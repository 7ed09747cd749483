// Multiply by an unsigned 16-bit factor, round, shift and saturate to a byte.
module anthurium_scale (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               in_valid,
  input  logic signed [31:0] value,
  input  logic [15:0]        mult,
  input  logic [5:0]         shift,
  output logic               out_valid,
  output logic signed [7:0]  result
);

  // PARTIAL PRODUCTS
  // The 32x16 multiply is split into two 32x8 halves that are summed in the
  // next stage, so that neither stage holds a full multiplier.
  logic               partial_valid_q;
  logic signed [40:0] partial_low_q;
  logic signed [40:0] partial_high_q;
  logic [5:0]         partial_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= in_valid;
    end
    partial_low_q <= value * $signed({1'b0, mult[7:0]});
    partial_high_q <= value * $signed({1'b0, mult[15:8]});
    partial_shift_q <= shift;
  end

  // PRODUCT
  logic               product_valid_q;
  logic signed [48:0] product_q;
  logic [5:0]         product_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= partial_valid_q;
    end
    product_q <= 49'(partial_low_q) + (49'(partial_high_q) <<< 8);
    product_shift_q <= partial_shift_q;
  end

  // ROUNDING
  // Shifts above 48 are clamped to 48, which gives the same zero result
  // because the product magnitude stays below 2^47.
  logic               round_valid_q;
  logic signed [48:0] round_q;
  logic [5:0]         round_shift_q;
  logic [5:0]         shift_clamped;
  logic [48:0]        round_bit;

  assign shift_clamped = product_shift_q > 6'd48 ? 6'd48 : product_shift_q;
  assign round_bit = shift_clamped == 6'd0 ? 49'd0 : 49'd1 << (shift_clamped - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      round_valid_q <= 1'b0;
    end else begin
      round_valid_q <= product_valid_q;
    end
    round_q <= product_q + $signed(round_bit);
    round_shift_q <= shift_clamped;
  end

  // SHIFT AND SATURATION
  logic signed [48:0] shifted;
  logic               above;
  logic               below;

  assign shifted = round_q >>> round_shift_q;
  assign above = !shifted[48] && shifted[47:7] != '0;
  assign below = shifted[48] && shifted[47:7] != '1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= round_valid_q;
    end
    result <= above ? 8'sd127 : below ? -8'sd128 : shifted[7:0];
  end

endmodule
