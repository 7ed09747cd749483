// One depthwise channel with its two-stage tap products and its accumulator.
module anthurium_dw_lane (
  input  logic        clk_operand,
  input  logic        clk_partial,
  input  logic        clk_product,
  input  logic        clk_accum,

  input  logic [7:0]  line_byte,
  input  logic [7:0]  tap_byte,
  input  logic        pad,
  input  logic [7:0]  zp_exp,
  input  logic        operand_first,  // tap 0, starts a new sum

  output logic [19:0] acc
);

  // TAP PRODUCT
  logic signed [7:0]  operand_x;
  logic signed [7:0]  operand_w;
  logic signed [4:0]  x_low;
  logic signed [3:0]  x_high;
  logic signed [11:0] partial_low;
  logic signed [11:0] partial_high;
  logic               partial_first;
  logic signed [15:0] product;
  logic               product_first;

  always_ff @(posedge clk_operand) begin
    operand_x <= pad ? zp_exp : line_byte;
    operand_w <= tap_byte;
  end

  // The tap times each nibble of the input byte: the low nibble is unsigned
  // and the high nibble carries the sign.
  assign x_low = {1'b0, operand_x[3:0]};
  assign x_high = operand_x[7:4];

  // The first flag is kept in every lane to spare one register a fan-out of
  // 320 accumulator bits.
  always_ff @(posedge clk_partial) begin
    partial_low <= operand_w * x_low;
    partial_high <= operand_w * x_high;
    partial_first <= operand_first;
  end

  always_ff @(posedge clk_product) begin
    product <= (16'(partial_high) <<< 4) + 16'(partial_low);
    product_first <= partial_first;
  end

  // ACCUMULATOR
  always_ff @(posedge clk_accum) begin
    if (product_first) begin
      acc <= 20'(product);
    end else begin
      acc <= acc + 20'(product);
    end
  end

endmodule
