// One depthwise channel with its tap products and its accumulator.
module anthurium_dw_lane (
  input  logic        clk_operand,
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
  logic signed [15:0] product;
  logic               product_first;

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

  // ACCUMULATOR
  always_ff @(posedge clk_accum) begin
    if (product_first) begin
      acc <= 20'(product);
    end else begin
      acc <= acc + 20'(product);
    end
  end

endmodule
