// Clock gate in front of one macro clock pin.
module anthurium_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, so that the macro is clocked in shift
  output logic gated_clk
);

  // The macro clock pin takes 25 fF. This drive keeps its transition under
  // 50 ps at TT with the gate beside the pin, where the block's ICGx1 gave 220 ps.
  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
