// Registered wrapper around the 128x64 register file with one read and one write port.
module anthurium_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  // INPUT REGISTERS
  logic        read_q;
  logic        write_q;
  logic [6:0]  rd_addr_q;
  logic [6:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic        wr_data_clk;

  always_ff @(posedge clk) begin
    read_q <= rd_en;
    write_q <= wr_en;
    if (rd_en) begin
      rd_addr_q <= rd_addr;
    end
    if (wr_en) begin
      wr_addr_q <= wr_addr;
    end
  end

  anthurium_clock_gate u_wr_data_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (wr_data_clk)
  );

  always_ff @(posedge wr_data_clk) begin
    wr_data_q <= wr_data;
  end

  // MACRO
  // The two ports are clocked by gates of their own, so a read and a write
  // of one word in one cycle have no defined outcome. The pooling store never
  // issues them.
  // Each port's clock runs only in the cycles that the port is accessed.
  logic [63:0] macro_rdata;
  logic        read_clk;
  logic        write_clk;

  anthurium_macro_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  anthurium_macro_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_q),
    .raddr_in  (rd_addr_q),
    .rdata_out (macro_rdata),
    .wclk      (write_clk),
    .wen_in    (write_q),
    .waddr_in  (wr_addr_q),
    .wdata_in  (wr_data_q),
    .wmask_in  ({64{1'b1}})
  );

  // OUTPUT REGISTER
  logic rd_data_valid_q;
  logic rd_data_clk;

  always_ff @(posedge clk) begin
    rd_data_valid_q <= read_q;
  end

  anthurium_clock_gate u_rd_data_gate (
    .clk         (clk),
    .enable      (rd_data_valid_q),
    .test_enable (scan_en),
    .gated_clk   (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    rd_data <= macro_rdata;
  end

  // CHECKS
  assert property (@(posedge clk) rd_en && wr_en |-> rd_addr != wr_addr);

endmodule
