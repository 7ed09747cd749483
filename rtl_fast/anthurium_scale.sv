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

  // OPERANDS
  // Each pair of 16x4 products below has its own copy of its operand halves,
  // so that no register drives more than one 16x8 worth of partial products.
  logic               input_valid_q;
  logic [15:0]        value_low_q [2];    // for the low and high factor byte
  logic signed [15:0] value_high_q [2];
  logic [7:0]         mult_low_q [2];     // for the low and high value half
  logic [7:0]         mult_high_q [2];
  logic [5:0]         input_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= in_valid;
    end
    for (int c = 0; c < 2; c++) begin
      value_low_q[c] <= value[15:0];
      value_high_q[c] <= value[31:16];
      mult_low_q[c] <= mult[7:0];
      mult_high_q[c] <= mult[15:8];
    end
    input_shift_q <= shift;
  end

  // NIBBLE PRODUCTS
  // The 32x16 product is built from eight 16x4 products, which are added in
  // three more stages, so that no stage carries more than a 16x4 multiply.
  logic               nibble_valid_q;
  logic [19:0]        low_by_low_nibble_q [2];     // by the low and the high nibble
  logic [19:0]        low_by_high_nibble_q [2];
  logic signed [19:0] high_by_low_nibble_q [2];
  logic signed [19:0] high_by_high_nibble_q [2];
  logic [5:0]         nibble_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      nibble_valid_q <= 1'b0;
    end else begin
      nibble_valid_q <= input_valid_q;
    end
    for (int n = 0; n < 2; n++) begin
      low_by_low_nibble_q[n] <= value_low_q[0] * mult_low_q[0][4*n +: 4];
      low_by_high_nibble_q[n] <= value_low_q[1] * mult_high_q[0][4*n +: 4];
      high_by_low_nibble_q[n] <= value_high_q[0] * $signed({1'b0, mult_low_q[1][4*n +: 4]});
      high_by_high_nibble_q[n] <= value_high_q[1] * $signed({1'b0, mult_high_q[1][4*n +: 4]});
    end
    nibble_shift_q <= input_shift_q;
  end

  // PARTIAL PRODUCTS
  logic               partial_valid_q;
  logic [23:0]        low_by_low_q;
  logic [23:0]        low_by_high_q;
  logic signed [23:0] high_by_low_q;
  logic signed [23:0] high_by_high_q;
  logic [5:0]         partial_amount_q;
  logic               partial_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= nibble_valid_q;
    end
    low_by_low_q <= 24'(low_by_low_nibble_q[0]) + {low_by_low_nibble_q[1], 4'd0};
    low_by_high_q <= 24'(low_by_high_nibble_q[0]) + {low_by_high_nibble_q[1], 4'd0};
    high_by_low_q <= 24'(high_by_low_nibble_q[0]) + {high_by_low_nibble_q[1], 4'd0};
    high_by_high_q <= 24'(high_by_high_nibble_q[0]) + {high_by_high_nibble_q[1], 4'd0};
  end

  // Shifts above 48 give the same zero result as 48, because the product
  // magnitude stays below 2^47. The product is shifted by one less than the
  // shift, and the last bit left is used for rounding.
  always_ff @(posedge clk) begin
    partial_zero_q <= nibble_shift_q == 6'd0;
    if (nibble_shift_q == 6'd0) begin
      partial_amount_q <= 6'd0;
    end else if (nibble_shift_q > 6'd48) begin
      partial_amount_q <= 6'd47;
    end else begin
      partial_amount_q <= nibble_shift_q - 6'd1;
    end
  end

  // HALF SUMS
  logic               sum_valid_q;
  logic [31:0]        sum_low_q;
  logic signed [31:0] sum_high_q;
  logic [5:0]         sum_amount_q;
  logic               sum_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= partial_valid_q;
    end
    sum_low_q <= 32'(low_by_low_q) + {low_by_high_q, 8'd0};
    sum_high_q <= 32'(high_by_low_q) + {high_by_high_q, 8'd0};
    sum_amount_q <= partial_amount_q;
    sum_zero_q <= partial_zero_q;
  end

  // PRODUCT
  logic               product_valid_q;
  logic signed [47:0] product_q;
  logic [5:0]         product_bytes_q;    // whole bytes of the shift, one-hot
  logic [2:0]         product_bits_q;
  logic               product_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= sum_valid_q;
    end
    product_q <= {sum_high_q, 16'd0} + 48'(sum_low_q);
    product_bytes_q <= 6'd1 << sum_amount_q[5:3];
    product_bits_q <= sum_amount_q[2:0];
    product_zero_q <= sum_zero_q;
  end

  // COARSE SHIFT
  // The shift by whole bytes keeps 18 bits and a flag that the rest is only
  // sign. A value beyond 18 bits saturates after any fine shift of 0 to 7.
  logic [17:0]  byte_shifted [6];
  logic [5:0]   byte_fits;
  logic [17:0]  coarse;

  // From four bytes on, the shifted product always fits in 18 bits.
  for (genvar k = 0; k < 6; k++) begin : g_byte
    assign byte_shifted[k] = 18'(product_q >>> (8 * k));
    if (17 + 8 * k < 47) begin : g_check
      assign byte_fits[k] = &product_q[47:17+8*k] || !(|product_q[47:17+8*k]);
    end else begin : g_short
      assign byte_fits[k] = 1'b1;
    end
  end

  always_comb begin
    coarse = '0;
    for (int k = 0; k < 6; k++) begin
      coarse = coarse | (byte_shifted[k] & {18{product_bytes_q[k]}});
    end
  end

  logic               coarse_valid_q;
  logic signed [17:0] coarse_q;
  logic               coarse_fits_q;
  logic               coarse_sign_q;
  logic [2:0]         coarse_bits_q;
  logic               coarse_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      coarse_valid_q <= 1'b0;
    end else begin
      coarse_valid_q <= product_valid_q;
    end
    coarse_q <= coarse;
    coarse_fits_q <= |(byte_fits & product_bytes_q);
    coarse_sign_q <= product_q[47];
    coarse_bits_q <= product_bits_q;
    coarse_zero_q <= product_zero_q;
  end

  // FINE SHIFT, ROUNDING AND SATURATION
  // Adding one and dropping the last bit of the product shifted by one less
  // equals adding half a step before the full shift.
  logic signed [17:0] fine;
  logic signed [9:0]  fine_low;
  logic               over_high;
  logic               over_low;
  logic signed [10:0] rounded;

  assign fine = coarse_q >>> coarse_bits_q;
  assign fine_low = fine[9:0];
  assign over_high = coarse_fits_q ? !fine[17] && (|fine[16:9]) : !coarse_sign_q;
  assign over_low = coarse_fits_q ? fine[17] && !(&fine[16:9]) : coarse_sign_q;
  assign rounded = coarse_zero_q ? 11'(fine_low) : (11'(fine_low) + 11'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= coarse_valid_q;
    end
    if (over_high || !over_low && rounded > 11'sd127) begin
      result <= 8'sd127;
    end else if (over_low || rounded < -11'sd128) begin
      result <= -8'sd128;
    end else begin
      result <= rounded[7:0];
    end
  end

endmodule
