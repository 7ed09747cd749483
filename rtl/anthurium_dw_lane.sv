// One depthwise channel with its tap products, accumulation, requantization and activation.
module anthurium_dw_lane
  import anthurium_pkg::*;
(
  input  logic        clk_operand,
  input  logic        clk_product,
  input  logic        clk_accum,
  input  logic        clk_bias,
  input  logic        clk_scale,
  input  logic        clk_sum,
  input  logic        clk_shift,
  input  logic        clk_round,
  input  logic        clk_act,
  input  logic        clk_out,

  input  logic [7:0]  line_byte,
  input  logic [7:0]  tap_byte,
  input  logic        pad,
  input  logic [7:0]  zp_exp,
  input  logic        operand_first,  // tap 0, starts a new sum

  input  logic [31:0] bias,
  input  logic [15:0] mult,
  input  logic [5:0]  shift_amount,   // dw_shift - 1, at most 47
  input  logic        shift_zero,
  input  logic [1:0]  dw_act,
  input  logic [7:0]  zp_dw,

  output logic [7:0]  result
);

  // TAP PRODUCT AND ACCUMULATOR
  logic signed [7:0]  operand_x;
  logic signed [7:0]  operand_w;
  logic signed [15:0] product;
  logic               product_first;
  logic signed [19:0] acc;

  always_ff @(posedge clk_operand) begin
    operand_x <= pad ? zp_exp : line_byte;
    operand_w <= tap_byte;
  end

  // The first flag is kept in every lane to spare one register a fan-out of
  // 320 accumulator bits.
  always_ff @(posedge clk_product) begin
    product <= operand_x * operand_w;
    product_first <= operand_first;
  end

  always_ff @(posedge clk_accum) begin
    if (product_first) begin
      acc <= 20'(product);
    end else begin
      acc <= acc + 20'(product);
    end
  end

  // BIAS AND SATURATION
  logic signed [32:0] biased;
  logic signed [31:0] clipped;
  logic signed [31:0] biased_q;

  assign biased = 33'(acc) + 33'($signed(bias));

  always_comb begin
    if (biased[32] != biased[31]) begin
      clipped = biased[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end else begin
      clipped = biased[31:0];
    end
  end

  always_ff @(posedge clk_bias) begin
    biased_q <= clipped;
  end

  // MULTIPLIER
  // The 32x16 product is split by multiplier byte over two stages.
  logic signed [39:0] part_low;
  logic signed [39:0] part_high;
  logic signed [47:0] scaled;

  always_ff @(posedge clk_scale) begin
    part_low <= biased_q * $signed({1'b0, mult[7:0]});
    part_high <= biased_q * $signed({1'b0, mult[15:8]});
  end

  always_ff @(posedge clk_sum) begin
    scaled <= 48'(part_low) + {part_high, 8'd0};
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

  // ACTIVATION
  logic signed [16:0] swish;
  logic signed [7:0]  activated;
  logic signed [7:0]  activated_q;

  assign swish = quant_q * $signed({1'b0, gate_q});

  always_comb begin
    case (dw_act)
      ACT_HSWISH: activated = swish[14:7];
      ACT_RELU:   activated = quant_q[7] ? 8'sd0 : quant_q;
      default:    activated = quant_q;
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
