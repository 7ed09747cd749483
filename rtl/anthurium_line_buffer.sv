// Four-row line buffer whose writes wait for a cycle free of depthwise reads.
module anthurium_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [1:0]   wr_row,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_pending,

  input  logic         rd_en,
  input  logic [1:0]   rd_row,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  localparam int ROWS = 4;

  // WRITE REGISTER
  // An arriving word is written at once when its macro is free and is held
  // here otherwise. Only one word is ever outstanding (see the checks).
  logic         held_q;
  logic [1:0]   held_row_q;
  logic [7:0]   held_addr_q;
  logic [127:0] held_data_q;
  logic         held_data_clk;
  logic         write_valid;
  logic [1:0]   write_row;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         write_blocked;
  logic         write_go;

  assign write_valid = held_q | wr_valid;
  assign write_row = held_q ? held_row_q : wr_row;
  assign write_addr = held_q ? held_addr_q : wr_addr;
  assign write_data = held_q ? held_data_q : wr_data;
  assign write_blocked = rd_en && rd_row == write_row;
  assign write_go = write_valid && !write_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= write_valid && write_blocked;
    end
    if (wr_valid) begin
      held_row_q <= wr_row;
      held_addr_q <= wr_addr;
    end
  end

  anthurium_clock_gate u_held_data_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (held_data_clk)
  );

  always_ff @(posedge held_data_clk) begin
    held_data_q <= wr_data;
  end

  // Low only when every earlier word has been issued, so a read presented now sees it.
  assign wr_pending = held_q;

  // MACROS
  logic [127:0] row_rdata [ROWS];

  for (genvar m = 0; m < ROWS; m++) begin : g_macro
    logic       read_hit;
    logic       write_hit;
    logic [7:0] macro_addr;

    assign read_hit = rd_en && rd_row == 2'(m);
    assign write_hit = write_go && write_row == 2'(m);
    assign macro_addr = read_hit ? rd_addr : write_addr;

    anthurium_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (read_hit | write_hit),
      .we      (write_hit),
      .addr    (macro_addr),
      .wdata   (write_data),
      .rdata   (row_rdata[m])
    );
  end

  // READ STEERING
  // The select follows the row of each read and moves when its data arrives.
  logic [1:0] rd_valid_q;
  logic [1:0] rd_row_q [2];
  logic [1:0] rd_sel_q;

  always_ff @(posedge clk) begin
    rd_valid_q[0] <= rd_en;
    rd_valid_q[1] <= rd_valid_q[0];
    rd_row_q[0] <= rd_row;
    rd_row_q[1] <= rd_row_q[0];
    if (rd_valid_q[1]) begin
      rd_sel_q <= rd_row_q[1];
    end
  end

  assign rd_data = row_rdata[rd_sel_q];

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_valid && held_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(rd_en && write_go && rd_row == write_row));

endmodule
