// Drain path: bias, scale, activation, zero point and residual add of one sum a cycle.
module anthurium_requantizer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init,
  input  logic              flush,
  input  logic              mode_exp,
  input  logic              mode_proj,
  input  logic              mode_fc1,
  input  logic              mode_fc2,
  input  logic              residual,
  input  logic signed [7:0] zp_exp,
  input  logic signed [7:0] zp_out,
  input  logic signed [7:0] zp_in,
  input  logic [5:0]        cout_m1,

  input  logic              in_valid,
  input  logic signed [31:0] acc,
  input  logic signed [31:0] bias,
  input  logic [15:0]       mult,
  input  logic [5:0]        shift,

  output logic [5:0]        residual_index,
  input  logic signed [7:0] residual_byte,
  output logic              residual_release,

  output logic              out_valid,
  output logic [7:0]        out_byte
);

  // BIAS
  // The saturated sum goes straight into the scale's operand registers.
  logic signed [32:0] bias_sum;
  logic signed [31:0] biased;

  assign bias_sum = 33'(acc) + 33'(bias);
  assign biased = bias_sum[32] != bias_sum[31] ? {bias_sum[32], {31{!bias_sum[32]}}} : bias_sum[31:0];

  // SCALE
  logic              scaled_valid;
  logic signed [7:0] scaled;

  anthurium_scale u_scale (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (in_valid),
    .value     (biased),
    .mult      (mult),
    .shift     (shift),
    .out_valid (scaled_valid),
    .result    (scaled)
  );

  // RESIDUAL FETCH
  // Output channels arrive in order, so the residual byte is addressed by a
  // running channel count, and the pixel's slot is released after its last
  // channel has been read. The byte is taken as it is, because the pixel
  // buffer's select leaves no room for its zero point in this cycle.
  logic              fetch_valid_q;
  logic signed [7:0] fetch_q_q;
  logic signed [7:0] fetch_residual_q;
  logic [7:0]        fetch_gate_q;
  logic [7:0]        swish_gate;
  logic signed [9:0] gate_sum;
  logic              last_channel;

  assign gate_sum = 10'(scaled) + 10'sd64;
  assign swish_gate = gate_sum > 10'sd128 ? 8'd128 : gate_sum[9] ? 8'd0 : gate_sum[7:0];

  assign last_channel = residual_index == cout_m1;
  assign residual_release = scaled_valid && mode_proj && residual && last_channel;

  always_ff @(posedge clk) begin
    if (!rst_n || init || flush) begin
      fetch_valid_q <= 1'b0;
      residual_index <= '0;
    end else begin
      fetch_valid_q <= scaled_valid;
      if (scaled_valid && mode_proj) begin
        residual_index <= last_channel ? 6'd0 : residual_index + 6'd1;
      end
    end
    fetch_q_q <= scaled;
    fetch_residual_q <= residual_byte;
    fetch_gate_q <= swish_gate;
  end

  // ACTIVATION TERMS
  // The hard-swish product is split by the nibbles of the gate, which runs
  // from 0 to 128. The other modes prepare their sum here.
  logic               term_valid_q;
  logic signed [11:0] swish_low_q;
  logic signed [11:0] swish_high_q;
  logic signed [9:0]  term_base_q;
  logic signed [8:0]  term_residual_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= fetch_valid_q;
    end
    swish_low_q <= fetch_q_q * $signed({1'b0, fetch_gate_q[3:0]});
    swish_high_q <= fetch_q_q * $signed({1'b0, fetch_gate_q[7:4]});
    if (mode_proj) begin
      term_base_q <= 10'(fetch_q_q) + 10'(zp_out);
    end else if (mode_fc1) begin
      term_base_q <= fetch_q_q[7] ? 10'sd0 : 10'(fetch_q_q);
    end else begin
      term_base_q <= 10'(fetch_gate_q);
    end
    term_residual_q <= residual ? 9'(fetch_residual_q) - 9'(zp_in) : 9'sd0;
  end

  // ACTIVATION
  logic               act_valid_q;
  logic signed [16:0] act_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      act_valid_q <= 1'b0;
    end else begin
      act_valid_q <= term_valid_q;
    end
    if (mode_exp) begin
      act_q <= (17'(swish_high_q) <<< 4) + 17'(swish_low_q);
    end else if (mode_proj) begin
      act_q <= 17'(term_base_q) + 17'(term_residual_q);
    end else begin
      act_q <= 17'(term_base_q);
    end
  end

  // ZERO POINT AND SATURATION
  // Gates run from 0 to 128 and leave unsaturated.
  logic signed [16:0] final_sum;

  assign final_sum = mode_exp ? (act_q >>> 7) + 17'(zp_exp) : act_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= act_valid_q;
    end
    if (mode_fc2) begin
      out_byte <= act_q[7:0];
    end else begin
      out_byte <= final_sum > 17'sd127 ? 8'd127 : final_sum < -17'sd128 ? 8'h80 : final_sum[7:0];
    end
  end

endmodule
