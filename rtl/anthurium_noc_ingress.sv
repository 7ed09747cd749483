// NoC stream input register with a registered ready and the packet-open flag.
module anthurium_noc_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,     // core reset seen on noc_clk
  input  logic         scan_en,

  input  logic [127:0] noc_tdata,
  input  logic         noc_tvalid,
  input  logic         noc_tlast,
  output logic         noc_tready_q,

  output logic         wr_valid,
  output logic [128:0] wr_data,
  input  logic         wr_ready
);

  logic         main_valid;
  logic [128:0] main_data;
  logic         skid_valid;
  logic [128:0] skid_data;
  logic         packet_open;
  logic         discard;

  logic accept;
  logic store;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic skid_next;

  assign accept = noc_tvalid & noc_tready_q;
  assign store = accept & core_rst_n & ~discard;
  assign main_free = ~main_valid | wr_ready;
  assign main_load = main_free & (skid_valid | store);
  assign skid_load = store & ~main_free;
  assign skid_next = skid_load | (skid_valid & ~main_free);

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_tready_q <= 1'b0;
    end else begin
      noc_tready_q <= core_rst_n & ~skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_load | (main_valid & ~main_free);
      skid_valid <= skid_next;
    end
  end

  // BEAT REGISTERS
  logic main_clk;
  logic skid_clk;

  anthurium_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  anthurium_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : {noc_tlast, noc_tdata};
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= {noc_tlast, noc_tdata};
  end

  assign wr_valid = main_valid;
  assign wr_data = main_data;

  // PACKET TRACKING
  // A core reset empties the FIFO and the decoder. The tail of a packet that was
  // open at the port is still accepted afterwards, but dropped here, so that the
  // decoder restarts on a header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (accept) begin
      packet_open <= ~noc_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (!core_rst_n) begin
      discard <= accept ? ~noc_tlast : packet_open;
    end else if (accept && noc_tlast) begin
      discard <= 1'b0;
    end
  end

endmodule
