// Eight-beat asynchronous FIFO from noc_clk to core_clk with Gray-coded pointers.
module anthurium_async_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_peer_rst_n,    // core reset seen on wr_clk
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [128:0] wr_data,
  output logic         wr_ready,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_peer_rst_n,    // NoC reset seen on rd_clk
  output logic         rd_valid,
  output logic [128:0] rd_data,
  input  logic         rd_ready
);

  localparam int DEPTH = 8;

  // The two sides have no common reset, so each keeps its pointer consistent with
  // the other on its own. A pointer returns to 0 only while both resets of its side
  // are low. While either read-side reset is low, the read pointer follows the
  // synchronized write pointer, which empties the FIFO. The write side accepts
  // nothing while that flush is seen on wr_clk, so that a beat written after a
  // reset is never flushed by the read side's late view of the same reset.
  //
  // The NoC reset asserts between wr_clk edges, and neither the write pointers nor
  // the entries are cleared by it alone. The write side therefore sees it only
  // through wr_rst_q, so that the pointers and the entry gates take a write whole or
  // not at all. While wr_rst_q is low, wr_bin is rebuilt from wr_gray, the pointer
  // that the read side follows. The read side reloads both of its pointers at every
  // edge of its own reset, so it needs neither.

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] wr_gray_bin;   // Gray write pointer in binary
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_rd;    // write pointer on rd_clk
  logic [3:0] rd_gray_wr;    // read pointer on wr_clk
  logic       flushing;
  logic       flushing_wr;

  // WRITE SIDE
  logic       wr_rst_q;      // write-side reset on wr_clk edges
  logic       wr_open;
  logic       full;
  logic       write;
  logic [3:0] wr_bin_next;

  anthurium_sync2 #(.WIDTH(4)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_wr)
  );

  anthurium_sync2 #(.WIDTH(1)) u_flush_sync (
    .clk (wr_clk),
    .d   (flushing),
    .q   (flushing_wr)
  );

  always_ff @(posedge wr_clk) begin
    wr_rst_q <= wr_rst_n;
  end

  assign wr_open = wr_rst_q & wr_peer_rst_n & ~flushing_wr;
  assign full = wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]};
  assign wr_ready = wr_open & ~full;
  assign write = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + 4'd1;

  // Gray to binary
  assign wr_gray_bin[3] = wr_gray[3];
  assign wr_gray_bin[2] = wr_gray_bin[3] ^ wr_gray[2];
  assign wr_gray_bin[1] = wr_gray_bin[2] ^ wr_gray[1];
  assign wr_gray_bin[0] = wr_gray_bin[1] ^ wr_gray[0];

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_q && !wr_peer_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (!wr_rst_q) begin
      wr_bin <= wr_gray_bin;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // STORAGE
  logic [128:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [128:0] word;

    anthurium_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write && wr_bin[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entry[i] = word;
  end

  // READ SIDE
  logic       rd_open;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_bin_rd;

  anthurium_sync2 #(.WIDTH(4)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_rd)
  );

  assign rd_open = rd_rst_n & rd_peer_rst_n;
  assign rd_valid = rd_open & (rd_gray != wr_gray_rd);
  assign rd_data = entry[rd_bin[2:0]];
  assign rd_bin_next = rd_bin + 4'd1;

  // Gray to binary
  assign wr_bin_rd[3] = wr_gray_rd[3];
  assign wr_bin_rd[2] = wr_bin_rd[3] ^ wr_gray_rd[2];
  assign wr_bin_rd[1] = wr_bin_rd[2] ^ wr_gray_rd[1];
  assign wr_bin_rd[0] = wr_bin_rd[1] ^ wr_gray_rd[0];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n && !rd_peer_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (!rd_open) begin
      rd_bin <= wr_bin_rd;
      rd_gray <= wr_gray_rd;
    end else if (rd_valid && rd_ready) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Flush flag for the write side
  always_ff @(posedge rd_clk) begin
    flushing <= ~rd_open;
  end

endmodule
