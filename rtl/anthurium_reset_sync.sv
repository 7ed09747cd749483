// Reset synchronizer with asynchronous assertion and release after two edges.
module anthurium_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_qn;    // high in reset, low after the first edge
  logic stage2_qn;    // low in reset, high after the second edge

  // The cell stores D and drives its complement on QN. RESETN forces QN high and
  // SETN forces it low, so the first stage is cleared through RESETN and the second
  // through SETN, which needs no inverter between them.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (stage2_qn)
  );

  // The tester drives the reset directly in scan mode
  assign rst_out_n = scan_mode ? rst_in_n : stage2_qn;

endmodule
