// Squeeze register that holds the FC1 results for use as FC2 activations.
module anthurium_squeeze_reg (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       init,
  input  logic [5:0] csq_m1,
  input  logic       wr_valid,
  input  logic [7:0] wr_byte,
  input  logic [5:0] rd_index,
  output logic [7:0] rd_byte,
  output logic       fc1_done
);

  localparam int BYTES = 64;
  localparam int WORD_BYTES = 4;
  localparam int WORDS = BYTES / WORD_BYTES;

  logic [5:0] index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= '0;
      fc1_done <= 1'b0;
    end else begin
      if (init) begin
        index_q <= '0;
      end else if (wr_valid) begin
        index_q <= index_q + 6'd1;
      end
      fc1_done <= wr_valid && index_q == csq_m1;
    end
  end

  // STORAGE
  logic [7:0] value [BYTES];

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic       word_clk;
    logic [7:0] value_q [WORD_BYTES];

    anthurium_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (wr_valid && index_q[5:2] == 4'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int b = 0; b < WORD_BYTES; b++) begin
        if (index_q[1:0] == 2'(b)) begin
          value_q[b] <= wr_byte;
        end
      end
    end

    for (genvar b = 0; b < WORD_BYTES; b++) begin : g_byte
      assign value[w*WORD_BYTES + b] = value_q[b];
    end
  end

  assign rd_byte = value[rd_index];

endmodule
