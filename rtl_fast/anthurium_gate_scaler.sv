// Scales a depthwise byte by its channel gate for the projection.
module anthurium_gate_scaler (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              in_valid,
  input  logic signed [7:0] data,
  input  logic [7:0]        gate,        // 0 to 128, in 1/128 units
  input  logic signed [7:0] zp_dw,
  output logic              out_valid,
  output logic signed [7:0] result
);

  // INPUT
  // The byte and gate are selected from wide memory words, so they are
  // registered before any arithmetic.
  logic              input_valid_q;
  logic signed [7:0] input_data_q;
  logic [7:0]        input_gate_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= in_valid;
    end
    input_data_q <= data;
    input_gate_q <= gate;
  end

  // OFFSET
  logic              offset_valid_q;
  logic signed [8:0] offset_q;
  logic [7:0]        offset_gate_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      offset_valid_q <= 1'b0;
    end else begin
      offset_valid_q <= input_valid_q;
    end
    offset_q <= 9'(input_data_q) - 9'(zp_dw);
    offset_gate_q <= input_gate_q;
  end

  // PARTIAL PRODUCTS
  // The offset byte times each nibble of the gate.
  logic               partial_valid_q;
  logic signed [12:0] partial_low_q;
  logic signed [12:0] partial_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= offset_valid_q;
    end
    partial_low_q <= offset_q * $signed({1'b0, offset_gate_q[3:0]});
    partial_high_q <= offset_q * $signed({1'b0, offset_gate_q[7:4]});
  end

  // PRODUCT
  logic               product_valid_q;
  logic signed [17:0] product_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= partial_valid_q;
    end
    product_q <= (18'(partial_high_q) <<< 4) + 18'(partial_low_q);
  end

  // ROUNDING AND ZERO POINT
  logic signed [17:0] rounded;
  logic signed [11:0] restored;

  assign rounded = product_q + 18'sd64;
  assign restored = 12'($signed(rounded[17:7])) + 12'(zp_dw);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid_q;
    end
    result <= restored > 12'sd127 ? 8'sd127 : restored < -12'sd128 ? -8'sd128 : restored[7:0];
  end

endmodule
