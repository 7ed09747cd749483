// Eight weight banks read as four pairs by the array and parameter ports.
module anthurium_weight_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [9:0]   wr_addr,
  input  logic         wr_half,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [9:0]   rd_addr,
  output logic [255:0] rd_data,

  input  logic         prd_en,
  input  logic [9:0]   prd_addr,
  output logic [255:0] prd_data
);

  localparam int PAIRS = 4;

  // REQUEST DECODE
  // Pair-word a sits in pair a mod 4 at row a / 4.
  logic [PAIRS-1:0]   rd_hit;
  logic [PAIRS-1:0]   prd_hit;
  logic [2*PAIRS-1:0] wr_hit;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign rd_hit[p] = rd_en && rd_addr[1:0] == 2'(p);
    assign prd_hit[p] = prd_en && prd_addr[1:0] == 2'(p);
    assign wr_hit[2*p] = wr_en && wr_addr[1:0] == 2'(p) && !wr_half;
    assign wr_hit[2*p+1] = wr_en && wr_addr[1:0] == 2'(p) && wr_half;
  end

  // BANKS
  // Each bank takes the request aimed at its pair. The two reads never meet
  // on one pair and a write never meets a read of its pair (see the checks).
  logic [127:0] bank_rdata [2*PAIRS];

  for (genvar b = 0; b < 2 * PAIRS; b++) begin : g_macro
    localparam int PAIR = b / 2;

    logic       bank_en;
    logic [7:0] bank_addr;

    assign bank_en = rd_hit[PAIR] | prd_hit[PAIR] | wr_hit[b];
    assign bank_addr = rd_hit[PAIR] ? rd_addr[9:2] : prd_hit[PAIR] ? prd_addr[9:2] : wr_addr[9:2];

    anthurium_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (bank_en),
      .we      (wr_hit[b]),
      .addr    (bank_addr),
      .wdata   (wr_data),
      .rdata   (bank_rdata[b])
    );
  end

  // READ STEERING
  // The pair of each read travels alongside it, and the select changes when
  // that read's data arrives. An output therefore holds until its next read,
  // unless the other port reads the same pair in between.
  logic [1:0] rd_valid_q;
  logic [1:0] prd_valid_q;
  logic [1:0] rd_pair_q [2];
  logic [1:0] prd_pair_q [2];
  logic [1:0] rd_sel_q;
  logic [1:0] prd_sel_q;

  always_ff @(posedge clk) begin
    rd_valid_q[0] <= rd_en;
    rd_valid_q[1] <= rd_valid_q[0];
    rd_pair_q[0] <= rd_addr[1:0];
    rd_pair_q[1] <= rd_pair_q[0];
    if (rd_valid_q[1]) begin
      rd_sel_q <= rd_pair_q[1];
    end
    prd_valid_q[0] <= prd_en;
    prd_valid_q[1] <= prd_valid_q[0];
    prd_pair_q[0] <= prd_addr[1:0];
    prd_pair_q[1] <= prd_pair_q[0];
    if (prd_valid_q[1]) begin
      prd_sel_q <= prd_pair_q[1];
    end
  end

  logic [255:0] pair_rdata [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_data
    assign pair_rdata[p] = {bank_rdata[2*p+1], bank_rdata[2*p]};
  end

  assign rd_data = pair_rdata[rd_sel_q];
  assign prd_data = pair_rdata[prd_sel_q];

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_en && prd_en && rd_addr[1:0] == prd_addr[1:0]));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(wr_en && (rd_hit[wr_addr[1:0]] || prd_hit[wr_addr[1:0]])));

endmodule
