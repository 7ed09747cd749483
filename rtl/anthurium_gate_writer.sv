// Writes the FC2 gates over the pooling sums, two channels a word.
module anthurium_gate_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic [7:0]  cexp_m1,
  input  logic        in_valid,
  input  logic [7:0]  in_gate,
  output logic        pool_wr_en,
  output logic [6:0]  pool_wr_addr,
  output logic [63:0] pool_wr_data,
  output logic        fc2_done
);

  logic [7:0] channel_q;
  logic [7:0] even_q;
  logic       last_channel;
  logic       write;

  assign last_channel = channel_q == cexp_m1;
  assign write = in_valid && (channel_q[0] || last_channel);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_q <= '0;
      pool_wr_en <= 1'b0;
      fc2_done <= 1'b0;
    end else begin
      if (init) begin
        channel_q <= '0;
      end else if (in_valid) begin
        channel_q <= channel_q + 8'd1;
      end
      pool_wr_en <= write;
      fc2_done <= in_valid && last_channel;
    end
    if (in_valid && !channel_q[0]) begin
      even_q <= in_gate;
    end
    if (write) begin
      pool_wr_addr <= channel_q[7:1];
      pool_wr_data <= channel_q[0] ? {24'd0, in_gate, 24'd0, even_q} : {56'd0, in_gate};
    end
  end

endmodule
