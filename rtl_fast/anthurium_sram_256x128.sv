// Registered wrapper around one 256x128 single-port SRAM macro.
module anthurium_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // INPUT REGISTERS
  logic         access_q;
  logic         write_q;
  logic         read_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         wdata_clk;

  always_ff @(posedge clk) begin
    access_q <= en;
    write_q <= en & we;
    read_q <= en & ~we;
    if (en) begin
      addr_q <= addr;
    end
  end

  anthurium_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (en & we),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wdata;
  end

  // MACRO
  // The macro's clock pin draws its power on every edge, whatever the chip
  // enable, so the macro is clocked only in the cycles that it is accessed.
  logic [127:0] macro_rdata;
  logic         macro_clk;

  anthurium_macro_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (access_q),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (access_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // OUTPUT REGISTER
  // Loaded only when the macro delivers a read, so rdata holds between reads.
  logic rdata_valid_q;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    rdata_valid_q <= read_q;
  end

  anthurium_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_valid_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

endmodule
