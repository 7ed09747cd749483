// Depthwise taps and parameters, written by the decoder and read by the depthwise unit.
module anthurium_param_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  // MACRO
  for (genvar m = 0; m < 1; m++) begin : g_macro
    anthurium_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (wr_en | rd_en),
      .we      (wr_en),
      .addr    (wr_en ? wr_addr : rd_addr),
      .wdata   (wr_data),
      .rdata   (rd_data)
    );
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_en && rd_en));

endmodule
