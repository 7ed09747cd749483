// The other clock domain's view of a reset, synchronized on both edges.
module anthurium_reset_cross (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic rst_sync_n;

  // Assertion is synchronized as well, so that no flop of this domain sees an
  // asynchronous edge of the other domain's reset
  anthurium_sync2 #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_sync_n)
  );

  assign rst_out_n = scan_mode ? rst_in_n : rst_sync_n;

endmodule
