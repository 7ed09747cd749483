r13: a clock buffer for each SRAM
=================================

The flow at f94b843, built in a trial folder while the sign-off of r12 ran.
It makes two changes to r12:

- Each SRAM gets a BUFx6f of its own, fed from the net that feeds the leaf
  buffer nearest to its clock pin, in place of sharing that leaf with the
  registers. The pooling store's two clock pins share one buffer.
- The supply landings use a copy of VIA67 whose M7 pad is 0.072 um long. In
  r11 and r12 the pad was a separate M7 wire, which the layout check of the
  CI flow rejects as an M7 strap (``FAIL supplies on M7 only as landings off
  the reserved tracks``). The check passes again with the via.

The tree reported 283 - 296 ps of latency and 12.8 ps of skew for core_clk,
and 267 - 271 ps with 3.9 ps for noc_clk. Detailed routing finished with no
violation, and the scan flush passed on the routed netlist.

==========================  =======  =======
Figure                      r12      r13
==========================  =======  =======
Hold buffers, tree          12,014   10,102
Hold buffers, global route  3,897    3,580
Cells                       89,061   86,906
SLVT share                  11.9%    12.9%
Standard-cell area (um2)    14,259   14,100
Overflow (edges)            27       23
Router violations           0        0
Setup at global route       +62.5    +61.5
Worst clock-pin slew (TT)   124.7    64.6
==========================  =======  =======

The SRAMs' reads and writes are no longer clocked late, so hold into their
inputs needed about 2,200 fewer buffers. The slew row is the sign-off figure
for r12 and, for r13, our own check with extracted parasitics at the typical
corner, which finds one pin over the 60 ps limit::

  worst clock-pin slew 64.566681 at u_depthwise.u_pool.u_sum_gate.u_icg/CLK, 1 over 60 ps

That clock gate hangs on an upper net of the tree, and the next step is to see
whether the new SRAM buffer on the same net slows it. The register that broke
the port skew in r12 (``u_pool.u_sram.read_q``) is on an ordinary leaf now,
with a clock-pin slew of 24 ps. r13 has not been through the sign-off command.
