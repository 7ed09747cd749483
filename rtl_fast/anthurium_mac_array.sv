// Pointwise MAC array: operand distribution, 32 columns, drain registers and drain select.
module anthurium_mac_array
  import anthurium_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         step_valid,
  input  logic         step_first,
  input  logic         step_last,
  input  logic         step_last_group,
  input  logic [7:0]   step_act,
  input  logic [255:0] bank_weights,
  input  logic [255:0] se_weights,
  input  logic         se_mode,

  input  logic [5:0]   slots_last,     // drain slots of a pixel's last group
  input  logic [5:0]   real_last,      // of which carry a channel
  input  logic         drain_hold,
  output logic         capture_pending,
  output logic [5:0]   drain_left,
  output logic         drain_go,
  output logic         drain_real,

  output logic         out_valid,
  output logic [31:0]  out_acc
);

  localparam int HALF = COLUMNS / 2;
  localparam int GROUPS = 4;
  localparam int GROUP_COLUMNS = COLUMNS / GROUPS;

  // ROOT STAGE
  // Aligned with the weight banks' output register.
  logic       root_valid_q;
  logic       root_first_q;
  logic       root_last_q;
  logic       root_last_group_q;
  logic [7:0] root_act_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      root_valid_q <= 1'b0;
    end else begin
      root_valid_q <= step_valid;
    end
    root_first_q <= step_first;
    root_last_q <= step_last;
    root_last_group_q <= step_last_group;
    root_act_q <= step_act;
  end

  // DISTRIBUTION STAGE
  logic [255:0]           weights;
  logic [HALF*8-1:0]      half_weights [2];
  logic [GROUPS-1:0]      group_valid_q;
  logic [GROUPS-1:0]      group_first_q;
  logic [7:0]             group_act_q [GROUPS];

  assign weights = se_mode ? se_weights : bank_weights;

  for (genvar h = 0; h < 2; h++) begin : g_dist
    logic              dist_clk;
    logic [HALF*8-1:0] dist_q;

    anthurium_clock_gate u_dist_gate (
      .clk         (clk),
      .enable      (root_valid_q),
      .test_enable (scan_en),
      .gated_clk   (dist_clk)
    );

    always_ff @(posedge dist_clk) begin
      dist_q <= weights[h*HALF*8 +: HALF*8];
    end

    assign half_weights[h] = dist_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      group_valid_q <= '0;
    end else begin
      group_valid_q <= {GROUPS{root_valid_q}};
    end
    group_first_q <= {GROUPS{root_first_q}};
    for (int q = 0; q < GROUPS; q++) begin
      group_act_q[q] <= root_act_q;
    end
  end

  // COLUMNS
  logic signed [31:0] acc [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    anthurium_mac_column u_column (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (group_valid_q[c / GROUP_COLUMNS]),
      .first   (group_first_q[c / GROUP_COLUMNS]),
      .weight  (half_weights[c / HALF][(c % HALF)*8 +: 8]),
      .act     (group_act_q[c / GROUP_COLUMNS]),
      .acc     (acc[c])
    );
  end

  // CAPTURE
  // The last step of a group reaches the accumulators five stages after the
  // root. Its sums are copied to the drain registers one cycle later, in the
  // same cycle as the next group's first product enters the accumulators.
  localparam int TAIL = 5;

  logic [TAIL-1:0] tail_last_q;
  logic [TAIL-1:0] tail_group_q;
  logic            capture;
  logic            capture_group;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail_last_q <= '0;
    end else begin
      tail_last_q <= {tail_last_q[TAIL-2:0], root_valid_q && root_last_q};
    end
    tail_group_q <= {tail_group_q[TAIL-2:0], root_last_group_q};
  end

  assign capture = tail_last_q[TAIL-1];
  assign capture_group = tail_group_q[TAIL-1];
  assign capture_pending = root_valid_q && root_last_q || tail_last_q != '0;

  // DRAIN REGISTERS
  logic [31:0] drain [COLUMNS];

  for (genvar q = 0; q < GROUPS; q++) begin : g_drain
    logic        drain_clk;
    logic [31:0] drain_q [GROUP_COLUMNS];

    anthurium_clock_gate u_drain_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (drain_clk)
    );

    always_ff @(posedge drain_clk) begin
      for (int c = 0; c < GROUP_COLUMNS; c++) begin
        drain_q[c] <= acc[q*GROUP_COLUMNS + c];
      end
    end

    for (genvar c = 0; c < GROUP_COLUMNS; c++) begin : g_sum
      assign drain[q*GROUP_COLUMNS + c] = drain_q[c];
    end
  end

  // DRAIN ORDER
  logic [4:0] drain_index_q;
  logic [5:0] drain_real_q;

  assign drain_go = drain_left != 6'd0 && !drain_hold;
  assign drain_real = {1'b0, drain_index_q} < drain_real_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      drain_left <= '0;
    end else if (capture) begin
      drain_left <= capture_group ? slots_last : 6'd32;
    end else if (drain_go) begin
      drain_left <= drain_left - 6'd1;
    end
    if (capture) begin
      drain_index_q <= '0;
      drain_real_q <= capture_group ? real_last : 6'd32;
    end else if (drain_go) begin
      drain_index_q <= drain_index_q + 5'd1;
    end
  end

  // DRAIN SELECT
  logic        select_valid_q;
  logic [1:0]  select_group_q;
  logic [31:0] select_q [GROUPS];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      select_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      select_valid_q <= drain_go;
      out_valid <= select_valid_q;
    end
    select_group_q <= drain_index_q[4:3];
    for (int q = 0; q < GROUPS; q++) begin
      select_q[q] <= drain[q*GROUP_COLUMNS + 32'(drain_index_q[2:0])];
    end
    out_acc <= select_q[select_group_q];
  end

  // CHECKS
  // A capture may only land when the previous drain is reading its last slot.
  assert property (@(posedge clk) disable iff (!rst_n)
    capture |-> drain_left == 6'd0 || drain_left == 6'd1 && drain_go);

  // A capture follows the last product into the accumulators by one cycle,
  // which holds only while TAIL matches the depth of the columns.
  assert property (@(posedge clk) disable iff (!rst_n)
    capture |-> $past(g_column[0].u_column.product_valid_q));

endmodule
