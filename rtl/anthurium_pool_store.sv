// Pooling sums and gates in the register file, shared by the depthwise and pointwise units.
module anthurium_pool_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        sel_pw,

  input  logic        dw_rd_en,
  input  logic [6:0]  dw_rd_addr,
  input  logic        dw_wr_en,
  input  logic [6:0]  dw_wr_addr,
  input  logic [63:0] dw_wr_data,

  input  logic        pw_rd_en,
  input  logic [6:0]  pw_rd_addr,
  input  logic        pw_wr_en,
  input  logic [6:0]  pw_wr_addr,
  input  logic [63:0] pw_wr_data,

  output logic [63:0] rd_data
);

  anthurium_rf_128x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (sel_pw ? pw_rd_en : dw_rd_en),
    .rd_addr (sel_pw ? pw_rd_addr : dw_rd_addr),
    .wr_en   (sel_pw ? pw_wr_en : dw_wr_en),
    .wr_addr (sel_pw ? pw_wr_addr : dw_wr_addr),
    .wr_data (sel_pw ? pw_wr_data : dw_wr_data),
    .rd_data (rd_data)
  );

endmodule
