`timescale 1ns/1ps

// Pace probe: the block's bench with a monitor that prints the core cycle of
// every act_in and act_out transfer, for model/pace_cases.py to read.

module anthurium_pace_probe;

  anthurium_irb_tb tb ();

  always @(posedge tb.core_clk) begin
    if (tb.act_in_tvalid && tb.act_in_tready) $display("PACE in %0d", tb.core_cycle);
    if (tb.act_out_tvalid && tb.act_out_tready) $display("PACE out %0d", tb.core_cycle);
  end

endmodule
