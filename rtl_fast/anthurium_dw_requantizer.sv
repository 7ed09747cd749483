// Requantizes one depthwise channel a cycle, from the accumulator to the output byte.
module anthurium_dw_requantizer
  import anthurium_pkg::*;
(
  input  logic        clk_bias,
  input  logic        clk_nibble,
  input  logic        clk_scale,
  input  logic        clk_partial,
  input  logic        clk_product,
  input  logic        clk_shift,
  input  logic        clk_round,
  input  logic        clk_term,
  input  logic        clk_act,
  input  logic        clk_out,

  input  logic [19:0] acc,
  input  logic [31:0] bias,
  input  logic [15:0] mult,
  input  logic [5:0]  shift_amount,   // dw_shift - 1, at most 47
  input  logic        shift_zero,
  input  logic [1:0]  dw_act,
  input  logic [7:0]  zp_dw,

  output logic [7:0]  result
);

  // BIAS AND SATURATION
  logic signed [32:0] biased;
  logic signed [31:0] clipped;
  logic signed [31:0] biased_q;
  logic [15:0]        mult_q;

  assign biased = 33'($signed(acc)) + 33'($signed(bias));

  always_comb begin
    if (biased[32] != biased[31]) begin
      clipped = biased[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end else begin
      clipped = biased[31:0];
    end
  end

  always_ff @(posedge clk_bias) begin
    biased_q <= clipped;
    mult_q <= mult;
  end

  // MULTIPLIER
  // The 32x16 product is built from eight 16x4 products, which are added in
  // three more stages, so that no stage carries more than a 16x4 multiply.
  logic [15:0]        low_half;
  logic signed [15:0] high_half;
  logic [19:0]        low_by_low_nibble [2];     // by the low and the high nibble
  logic [19:0]        low_by_high_nibble [2];
  logic signed [19:0] high_by_low_nibble [2];
  logic signed [19:0] high_by_high_nibble [2];
  logic [23:0]        low_by_low;
  logic [23:0]        low_by_high;
  logic signed [23:0] high_by_low;
  logic signed [23:0] high_by_high;

  assign low_half = biased_q[15:0];
  assign high_half = biased_q[31:16];

  always_ff @(posedge clk_nibble) begin
    for (int n = 0; n < 2; n++) begin
      low_by_low_nibble[n] <= low_half * mult_q[4*n +: 4];
      low_by_high_nibble[n] <= low_half * mult_q[8+4*n +: 4];
      high_by_low_nibble[n] <= high_half * $signed({1'b0, mult_q[4*n +: 4]});
      high_by_high_nibble[n] <= high_half * $signed({1'b0, mult_q[8+4*n +: 4]});
    end
  end

  always_ff @(posedge clk_scale) begin
    low_by_low <= 24'(low_by_low_nibble[0]) + {low_by_low_nibble[1], 4'd0};
    low_by_high <= 24'(low_by_high_nibble[0]) + {low_by_high_nibble[1], 4'd0};
    high_by_low <= 24'(high_by_low_nibble[0]) + {high_by_low_nibble[1], 4'd0};
    high_by_high <= 24'(high_by_high_nibble[0]) + {high_by_high_nibble[1], 4'd0};
  end

  logic [31:0]        sum_low;
  logic signed [31:0] sum_high;

  always_ff @(posedge clk_partial) begin
    sum_low <= 32'(low_by_low) + {low_by_high, 8'd0};
    sum_high <= 32'(high_by_low) + {high_by_high, 8'd0};
  end

  logic signed [47:0] scaled;

  always_ff @(posedge clk_product) begin
    scaled <= {sum_high, 16'd0} + 48'(sum_low);
  end

  // SHIFT
  // Shifting by dw_shift - 1 and rounding on the last bit equals adding
  // rnd(dw_shift) before the full shift, and keeps the adder ten bits wide.
  logic signed [47:0] shifted;
  logic signed [9:0]  shifted_low;
  logic               over_high;
  logic               over_low;

  assign shifted = scaled >>> shift_amount;

  always_ff @(posedge clk_shift) begin
    shifted_low <= shifted[9:0];
    over_high <= !shifted[47] && (|shifted[46:9]);
    over_low <= shifted[47] && !(&shifted[46:9]);
  end

  // ROUNDING AND SATURATION
  logic signed [10:0] rounded;
  logic signed [7:0]  quant;
  logic signed [8:0]  gate_sum;
  logic [7:0]         gate;
  logic signed [7:0]  quant_q;
  logic [7:0]         gate_q;

  always_comb begin
    if (shift_zero) begin
      rounded = 11'(shifted_low);
    end else begin
      rounded = (11'(shifted_low) + 11'sd1) >>> 1;
    end

    if (over_high || (!over_low && rounded > 11'sd127)) begin
      quant = 8'sd127;
    end else if (over_low || rounded < -11'sd128) begin
      quant = -8'sd128;
    end else begin
      quant = rounded[7:0];
    end

    gate_sum = 9'(quant) + 9'sd64;
    if (gate_sum[8]) begin
      gate = 8'd0;
    end else if (gate_sum > 9'sd128) begin
      gate = 8'd128;
    end else begin
      gate = gate_sum[7:0];
    end
  end

  always_ff @(posedge clk_round) begin
    quant_q <= quant;
    gate_q <= gate;
  end

  // ACTIVATION TERMS
  // The hard-swish product is split by the nibbles of the gate, which runs
  // from 0 to 128.
  logic signed [11:0] swish_low;
  logic signed [11:0] swish_high;
  logic signed [7:0]  term_quant;

  always_ff @(posedge clk_term) begin
    swish_low <= quant_q * $signed({1'b0, gate_q[3:0]});
    swish_high <= quant_q * $signed({1'b0, gate_q[7:4]});
    term_quant <= quant_q;
  end

  // ACTIVATION
  logic signed [16:0] swish;
  logic signed [7:0]  activated;
  logic signed [7:0]  activated_q;

  assign swish = (17'(swish_high) <<< 4) + 17'(swish_low);

  always_comb begin
    case (dw_act)
      ACT_HSWISH: activated = swish[14:7];
      ACT_RELU:   activated = term_quant[7] ? 8'sd0 : term_quant;
      default:    activated = term_quant;
    endcase
  end

  always_ff @(posedge clk_act) begin
    activated_q <= activated;
  end

  // OUTPUT ZERO POINT
  logic signed [8:0] shifted_out;

  assign shifted_out = 9'(activated_q) + 9'($signed(zp_dw));

  always_ff @(posedge clk_out) begin
    if (shifted_out[8] != shifted_out[7]) begin
      result <= shifted_out[8] ? 8'h80 : 8'h7f;
    end else begin
      result <= shifted_out[7:0];
    end
  end

endmodule
