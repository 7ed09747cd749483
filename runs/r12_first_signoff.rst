r12: first routed layout and its sign-off
=========================================

The flow at e8f7c9a from synthesis to GDS, with the pooling store half an M5
pitch off the grid. Detailed routing finished with no violation and the GDS
was merged. The whole sign-off command then ran on 6_final.def and
6_final.gds with eight jobs, in 64 minutes and under 20 GB, and ended
``SIGNOFF FAIL``: 26 checks passed, and clocks, ir and record failed
(excerpt in r12_signoff.txt).

Layout
------

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Cells (no taps or fillers)  89,061, of which 10,604 SLVT (11.9%)
Standard-cell area          14,259 um2
Hold buffers                12,014 behind the tree, 3,897 at global route
Overflow at global route    27 gcell edges one track over the adjusted
                            capacity, none over the real capacity
Router violations           0
Scan chains                 32 of 646 to 647 flops, flushed on the
                            routed netlist
==========================  ==========================================

The tree builder reported these figures before repair:

=========  ============  =========  ==========
Clock      Latency       Skew       Wire
=========  ============  =========  ==========
core_clk   291 - 306 ps  14.5 ps    39,112 um
noc_clk    282 - 286 ps  3.8 ps     6,661 um
=========  ============  =========  ==========

Sign-off timing
---------------

Extracted parasitics, 5% derates, each mode and corner in its own session.
The mean clock arrival at the registers is 286 ps for core_clk and 263 ps for
noc_clk at the slow corner.

=============  =========  ========  ========
Mode           setup SS   hold SS   hold FF
=============  =========  ========  ========
func           +81.6 ps   +19.2 ps  +1.7 ps
scan_capture   +81.6 ps   +19.2 ps  +1.7 ps
scan_shift     +488.7 ps  +19.2 ps  +1.7 ps
=============  =========  ========  ========

The worst setup path is a depthwise product (``u_depthwise.g_lane[0].u_lane``,
operand_w to product). The worst hold is the NoC input ``noc_tdata[119]``
into ``u_ingress.skid_data[119]``, and the worst inside the block is a weight
bank address into its SRAM (+7.0 ps). The flow repaired hold to 10 ps, and
sign-off reads up to 8 ps less, so the hold margin stays at 10 ps. Of the
15,952 hold buffers, 3,948 lie on paths that end only at scan inputs. The
others feed functional pins as well, which the flow times with scan_en free.

Failures
--------

clocks fails at the typical corner on clock slew and at the slow corner on
the skew of one port register::

  fail slew/func/TT: 124.74 ps (at most 60), u_pointwise.u_gate_writer.pool_wr_data[51]$_DFFE_PP_/CLK; 171 of 20701 pins over
  fail port_skew/func/SS/core_clk: 0.049464 ns (at most 0.046875), u_pool.u_sram.read_q$_DFF_P_/CLK at 0.3355, mean 0.286; 1 of 1294 port registers over

Both come from the SRAM clock pins. post_cts.tcl hung each one on the
nearest leaf net, and a macro clock pin loads 25 fF against about 0.6 fF for
a flop. The leaf of the pooling store (``clknet_leaf_258_core_clk``, a
BUFx4f) carried both of its clock pins beside 17 registers, so its edge
slowed and its registers came 49 ps after the mean. 23 pins sit on 20 leaves,
which matches the 171 slow sinks. The fix gives each SRAM a BUFx6f of its
own, fed from the net that feeds the nearest leaf buffer. It ran through the
clock tree step on a trial copy (22 buffers, 11,552 hold buffers) but has not
been routed or signed off yet.

ir could not run. The supply sources in the sign-off configuration stood at
x = 6.96 + 21.6k um for VDD and 17.76 + 21.6k um for VSS, which lie on no
strap. The routed DEF has the M9 straps centred at 16.96 + 21.6k um for VDD
and 6.16 + 21.6k um for VSS. The configuration now has the sources there.

record failed because runs/signoff.csv has no row yet: the run was made
without ``--record``. Every other check passed, drc, lvs, routing, gatesim,
equivalence and mutants included. Power came to 170.7 mW in the workload run
(65,902 cycles for the layer, against at most 68,000).

What stays open is listed in signoff/pending. r13 carries the clock fix.

IR drop, run again
------------------

With the sources moved onto the M9 strap centres, ``signoff run --only
power,ir`` on the same r12 layout (its own output folder) computed the drop::

  PASS  power        4 of 4 items passed, 708 s
  OPEN  ir           0 of 2 items passed, 1286 s
        fail drop/VDD: 4.9851 % (at most 2.5), 34.9 mV at u_pool.u_sram.u_macro (367.9, 216.624)
        fail drop/VSS: 8.3979 % (at most 2.5), 58.8 mV at u_pool.u_sram.u_macro (367.9, 216.24)

Both worst points are the pins of the pooling store, the register file in the
north-east corner. The grid has not been changed for it yet.
