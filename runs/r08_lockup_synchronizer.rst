r08: a synchronizer stage in front of a lockup latch
====================================================

The sign-off crossings check, run on the placed netlist of r07's flow with
only the scan chains new to it, found the read pointer's synchronizer
incomplete::

    scheme = "?"; from = ["u_fifo.rd_gray"]; to = ["u_fifo.u_rd_gray_sync.stage1"]

The chain that carries the noc_clk flops ended its noc_clk segment on
``u_fifo.u_rd_gray_sync.stage1[3]``, whose output then fed the lockup latch
in front of the next core_clk flop as well as its second stage. A first stage
must feed the second and nothing else, and the check holds the scan muxes but
not a latch's data input.

The stitching now keeps first stages away from every place where a chain
changes clock, as it already did at the chain ends, and the layout check
looks at the flop in front of each lockup latch too. It failed on the old
placement and passes on the new one; the crossings check then named both
Gray pointers as synchronizers:

::

    scheme = "synchroniser"; from = ["u_fifo.rd_gray", "u_fifo.wr_gray"]

The remaining items of that check are crossings that the sign-off
configuration has yet to list. Timing did not move (func 60.7 ps at
placement).
