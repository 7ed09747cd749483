// One array column: operand registers, two-stage 8x8 multiplier and 32-bit accumulator.
module anthurium_mac_column (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic               first,
  input  logic signed [7:0]  weight,
  input  logic signed [7:0]  act,
  output logic signed [31:0] acc
);

  // OPERAND REGISTERS
  logic              operand_clk;
  logic              operand_valid_q;
  logic              operand_first_q;
  logic signed [7:0] weight_q;
  logic signed [7:0] act_q;

  anthurium_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_first_q <= first;
    weight_q <= weight;
    act_q <= act;
  end

  // PARTIAL PRODUCT STAGE
  // The weight times each nibble of the activation: the low nibble is
  // unsigned and the high nibble carries the sign.
  logic               partial_clk;
  logic               partial_valid_q;
  logic               partial_first_q;
  logic signed [4:0]  act_low;
  logic signed [3:0]  act_high;
  logic signed [11:0] partial_low_q;
  logic signed [11:0] partial_high_q;

  assign act_low = {1'b0, act_q[3:0]};
  assign act_high = act_q[7:4];

  anthurium_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid_q),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_first_q <= operand_first_q;
    partial_low_q <= weight_q * act_low;
    partial_high_q <= weight_q * act_high;
  end

  // PRODUCT STAGE
  logic               product_clk;
  logic               product_valid_q;
  logic               product_first_q;
  logic signed [15:0] product_q;

  anthurium_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_first_q <= partial_first_q;
    product_q <= (16'(partial_high_q) <<< 4) + 16'(partial_low_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= load;
      partial_valid_q <= operand_valid_q;
      product_valid_q <= partial_valid_q;
    end
  end

  // ACCUMULATOR
  logic               acc_clk;
  logic signed [31:0] product_wide;

  assign product_wide = {{16{product_q[15]}}, product_q};

  anthurium_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (product_valid_q),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= product_first_q ? product_wide : acc + product_wide;
  end

endmodule
