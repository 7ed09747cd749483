// Frame buffer for the whole depthwise output, eight macros deep.
module anthurium_frame_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         sel_pw,

  input  logic         dw_en,
  input  logic         dw_we,
  input  logic [10:0]  dw_addr,
  input  logic [127:0] dw_data,

  input  logic         pw_en,
  input  logic [10:0]  pw_addr,

  output logic [127:0] rd_data
);

  localparam int MACROS = 8;

  // PORT SELECT
  // Word w sits in macro w / 256 at row w mod 256.
  logic        access;
  logic        write;
  logic [10:0] addr;

  assign access = sel_pw ? pw_en : dw_en;
  assign write = !sel_pw && dw_we;
  assign addr = sel_pw ? pw_addr : dw_addr;

  // MACROS
  logic [127:0] macro_rdata [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    anthurium_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (access && addr[10:8] == 3'(m)),
      .we      (write),
      .addr    (addr[7:0]),
      .wdata   (dw_data),
      .rdata   (macro_rdata[m])
    );
  end

  // READ STEERING
  // The select follows the macro of each read and moves when its data arrives.
  logic [1:0] read_q;
  logic [2:0] macro_q [2];
  logic [2:0] sel_q;

  always_ff @(posedge clk) begin
    read_q[0] <= access && !write;
    read_q[1] <= read_q[0];
    macro_q[0] <= addr[10:8];
    macro_q[1] <= macro_q[0];
    if (read_q[1]) begin
      sel_q <= macro_q[1];
    end
  end

  assign rd_data = macro_rdata[sel_q];

endmodule
