// Activation bytes for projection and SE steps: gated frame-buffer bytes, pooled averages or squeeze values.
module anthurium_act_source (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init,
  input  logic              flush,
  input  logic              run_proj,
  input  logic              run_fc1,
  input  logic              run_fc2,

  input  logic [7:0]        steps_m1,      // inputs of a group, less one
  input  logic [2:0]        groups_m1,
  input  logic [8:0]        cexp,
  input  logic [15:0]       pixels,
  input  logic [15:0]       pool_mult,
  input  logic [5:0]        pool_shift,
  input  logic signed [7:0] zp_dw,

  output logic              fb_rd_en,
  output logic [10:0]       fb_rd_addr,
  input  logic [127:0]      fb_rd_data,
  output logic              pool_rd_en,
  output logic [6:0]        pool_rd_addr,
  input  logic [63:0]       pool_rd_data,
  output logic [5:0]        squeeze_index,
  input  logic [7:0]        squeeze_byte,

  input  logic              pop,
  output logic              available,
  output logic [7:0]        head
);

  localparam int DEPTH = 16;
  localparam int LATENCY = 3;

  // SEQUENCE
  // One byte is started per cycle while the FIFO has room for it and for
  // every byte still in the pipeline.
  logic [7:0]  step_q;
  logic [2:0]  group_q;
  logic [15:0] pixel_q;
  logic [14:0] byte_q;         // frame-buffer byte of the step
  logic [14:0] pixel_base_q;
  logic        done_q;
  logic [4:0]  credit_q;
  logic        produce;
  logic        last_step;
  logic        last_group;
  logic        last_pixel;
  logic        running;

  assign running = run_proj || run_fc1 || run_fc2;
  assign produce = running && !done_q && credit_q != 5'd0;
  assign last_step = step_q == steps_m1;
  assign last_group = group_q == groups_m1;
  assign last_pixel = pixel_q == pixels - 16'd1 || !run_proj;

  always_ff @(posedge clk) begin
    if (!rst_n || init || flush) begin
      step_q <= '0;
      group_q <= '0;
      pixel_q <= '0;
      byte_q <= '0;
      pixel_base_q <= '0;
      done_q <= 1'b0;
    end else if (produce) begin
      if (!last_step) begin
        step_q <= step_q + 8'd1;
        byte_q <= byte_q + 15'd1;
      end else begin
        step_q <= '0;
        if (!last_group) begin
          group_q <= group_q + 3'd1;
          byte_q <= pixel_base_q;
        end else begin
          group_q <= '0;
          pixel_q <= pixel_q + 16'd1;
          pixel_base_q <= pixel_base_q + 15'(cexp);
          byte_q <= pixel_base_q + 15'(cexp);
          done_q <= last_pixel;
        end
      end
    end
  end

  // MEMORY READS
  // Read data holds until the next read returns, so each byte takes the word
  // of the latest read at or before its own start.
  logic               read_fb;
  logic               read_pool;
  logic [LATENCY:0]   tag_valid_q;
  logic [3:0]         tag_offset_q [LATENCY+1];
  logic               tag_high_q [LATENCY+1];

  assign read_fb = produce && run_proj && (step_q == 8'd0 || byte_q[3:0] == 4'd0);
  assign read_pool = produce && !run_fc2 && !step_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_rd_en <= 1'b0;
      pool_rd_en <= 1'b0;
    end else begin
      fb_rd_en <= read_fb;
      pool_rd_en <= read_pool;
    end
    fb_rd_addr <= byte_q[14:4];
    pool_rd_addr <= step_q[7:1];
    if (!rst_n || init || flush) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[LATENCY-1:0], produce && !run_fc2};
    end
    tag_offset_q[0] <= byte_q[3:0];
    tag_high_q[0] <= step_q[0];
    for (int s = 1; s <= LATENCY; s++) begin
      tag_offset_q[s] <= tag_offset_q[s-1];
      tag_high_q[s] <= tag_high_q[s-1];
    end
  end

  // GATE SCALER
  logic              gate_in_valid;
  logic              gated_valid;
  logic signed [7:0] gated;

  assign gate_in_valid = tag_valid_q[LATENCY] && run_proj;

  anthurium_gate_scaler u_gate_scaler (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (init || flush),
    .in_valid  (gate_in_valid),
    .data      (fb_rd_data[8*tag_offset_q[LATENCY] +: 8]),
    .gate      (tag_high_q[LATENCY] ? pool_rd_data[39:32] : pool_rd_data[7:0]),
    .zp_dw     (zp_dw),
    .out_valid (gated_valid),
    .result    (gated)
  );

  // POOLED AVERAGE
  logic              average_valid;
  logic signed [7:0] average;

  anthurium_scale u_average (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (init || flush),
    .in_valid  (tag_valid_q[LATENCY] && run_fc1),
    .value     (tag_high_q[LATENCY] ? pool_rd_data[63:32] : pool_rd_data[31:0]),
    .mult      (pool_mult),
    .shift     (pool_shift),
    .out_valid (average_valid),
    .result    (average)
  );

  // SQUEEZE VALUES
  assign squeeze_index = step_q[5:0];

  // FIFO
  logic [7:0] fifo_q [DEPTH];
  logic [3:0] write_q;
  logic [3:0] read_q;
  logic [4:0] count_q;
  logic       push;
  logic [7:0] push_byte;

  assign push = gated_valid || average_valid || produce && run_fc2;
  assign push_byte = run_fc2 ? squeeze_byte : run_fc1 ? average : gated;
  assign available = count_q != 5'd0;
  assign head = fifo_q[read_q];

  always_ff @(posedge clk) begin
    if (!rst_n || init || flush) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      credit_q <= 5'(DEPTH);
    end else begin
      if (push) begin
        write_q <= write_q + 4'd1;
      end
      if (pop) begin
        read_q <= read_q + 4'd1;
      end
      count_q <= count_q + 5'(push) - 5'(pop);
      credit_q <= credit_q - 5'(produce) + 5'(pop);
    end
    if (push) begin
      fifo_q[write_q] <= push_byte;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> available);

endmodule
