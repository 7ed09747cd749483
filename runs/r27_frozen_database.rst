r27: the frozen database
========================

r27 is the flow at 1d55fff with the RTL at ab7247f, built by ``make finish``
at eight threads in a clean clone. Its routed DEF is byte for byte the DEF of
the trial r23. The whole sign-off run with ``--record`` gave SIGNOFF PASS with
28 checks passed and six not applicable (``runs/r27_signoff.txt``), and wrote
``runs/signoff.csv``. In the same clone the layout check, the scan flush of the
routed netlist (32 chains of 646 to 647 flops) and the four-state simulation
of the twelve bench runs passed.

This database is frozen: the kit-update ECO starts from it, and a change to
the floorplan, the macros, the pins or the grid from here on would move the
ECO's frozen reference.

=============================  ============================================
Figure                         r27
=============================  ============================================
Setup, slow corner             +65.3 ps (func, scan_capture), +473.0 ps (scan_shift)
Hold, fast corner              +1.1 ps, a scan input in the frame buffer
Worst clock-pin slew, TT       36.1 ps of 60 ps
Port register skew, SS         7.8 ps of 46.9 ps (core_clk)
Static IR drop                 0.82% VDD, 2.27% VSS, at the pooling store
Power, workload, TT            170.1 mW
Cells, routed                  79,047 (buffers, ties, taps and fill aside: 64,684 by the size check)
Hold buffers                   5,994
SLVT share                     9.3% of the cells, 56 of 20,701 flops
Full and half adders           4,211 FAx1 and no HAxp5
Router violations              0
=============================  ============================================

The cell, SLVT and adder counts come from the routed database of r23, whose
DEF is the same, read by a short script over the instances. The SLVT flops
and the full adders are what the kit update bans.

Margins for the kit update
--------------------------

The worst setup paths at the slow corner are the column products of the
pointwise array, and the sign-off timing of r23 gives:

====================================================  ===========
Path class (endpoint)                                 Worst setup
====================================================  ===========
column product (``u_column.product_q``)               +65.3 ps
depthwise product (``u_lane.product``)                +72.9 ps
weight broadcast (``u_column.weight_q``)              +525.9 ps
activation broadcast (``u_column.act_q``)             +645.4 ps
====================================================  ===========

The broadcast paths end in the columns' operand registers behind a
distribution stage, so they keep more than half a period. The products carry
the thinnest margin, and every one of their adders is a FAx1. Setup at the
slow corner is 16 ps lower than in r12 (+81.6 ps): the worst path in r27
launches 50 ps late on one gated branch of the tree and is captured on
another, with 12.7 ps of reconvergence credit.
