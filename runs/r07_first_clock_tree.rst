r07: first clock tree
=====================

A first look past placement, on the placed design of r06's flow with the
setup margin of 47 ps now also in the repair after the tree. The tree's clock
wires are estimated on M5. The constraints are read again behind the tree, so
that port budgets count from the mean clock arrival, and setup and hold are
repaired together.

=========  ============  =========  ==========
Clock      Latency       Skew       Sinks
=========  ============  =========  ==========
core_clk   279 - 297 ps  18.6 ps    19,404
noc_clk    286 - 293 ps  6.7 ps     1,320
=========  ============  =========  ==========

Timing with placement parasitics and propagated clocks:

=============  ==================  =================
Mode           slow: setup, hold   fast: setup, hold
=============  ==================  =================
func           62.8 ps, 36.3 ps    235.6 ps, 20.0 ps
scan_capture   62.8 ps, 36.3 ps    276.0 ps, 20.0 ps
scan_shift     485.2 ps, 36.3 ps   726.1 ps, 20.0 ps
=============  ==================  =================

Hold took 15,889 buffers at a hold margin of 20 ps, most of them on the
direct scan paths between neighbouring flops, and standard-cell area grew
from 12,696 to 14,197 um2 (89,023 cells, SLVT 7.3%). The count is the next
thing to bring down: a smaller hold margin, or the SRAMs' clock pins moved
onto the register tree as the closing notes suggest. Nothing was routed.

The same tree with a hold margin of 5 ps took 8,384 hold buffers and left
6.4 ps of hold at the fast corner (func setup 57.4 ps at the slow corner).
The margin stays at 20 ps until routed parasitics show how much of it hold
needs.
