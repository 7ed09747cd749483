r23: SRAM clock lead and hold by class
======================================

After r14 the hold buffers were 15,313, 16% of the cells, and most of the
time to add lay at the SRAM inputs (r14). These runs move the SRAM clock pins
off the register tree's leaves and measure hold by class before repair after
the tree (``hold_classes.tcl``, message FLW-0931). They start from the
placement of the sequencer fix and change only the clock tree stage.

Trials
------

- r15 to r17 tapped the register tree for each SRAM. A buffer fed from a net
  some 50 ps of the tree above the leaf (r15) cut the SRAM class, but taps
  further up (r16) or beside the tree's own cells with repeaters (r17) slowed
  the tree's upper nets and put it out of balance, so the functional class
  grew to 103 ns and 77.7 ns.
- r19 gives the SRAMs a tree of their own, built by the tree builder below one
  buffer beside the root buffer. The SRAMs were then clocked 170 ps ahead of
  the registers at the slow corner, which is past the 218 ps read. A report of
  every hold endpoint under the margin at each corner (r20, the same layout)
  found 2,561 read registers behind the SRAM outputs under it at the slow
  corner, 32.8 ns of the functional class's 47.2 ns.
- r23 puts three buffers between the root and the SRAMs' tree, so the lead is
  about 110 ps at the slow corner. r25, with five, brought back 188 SRAM
  inputs under the margin.
- r26 is r23 with each chain's flops regrouped by leaf clock net after the
  tree, to see whether skew between leaves causes the scan class. Only 1,117
  of the 20,701 links changed leaf before, and 314 after, and the scan class
  fell from 1,620 to 1,470 endpoints. The misses are on links inside one
  leaf, where the flop's clock-to-output is a few ps short of the hold time,
  the 8 ps hold uncertainty and the 10 ps margin. The regrouping saved 97 hold
  buffers of 5,994 and is not kept. Power was not measured for it.

Hold before repair after the tree (endpoints and time to add):

=====  =================  =================  =================  ==============
Run    scan               functional         SRAM input         hold buffers
=====  =================  =================  =================  ==============
r14    1,708 / 9.4 ns     852 / 10.1 ns      2,517 / 82.0 ns    11,754 + 3,559
r15    1,788 / 12.3 ns    1,442 / 28.4 ns    609 / 14.4 ns      5,432 + 3,907
r19    1,620 / 6.3 ns     3,515 / 47.2 ns    0                  4,909 + 3,551
r23    1,620 / 6.3 ns     954 / 14.3 ns      0                  2,175 + 3,819
r25    1,620 / 6.3 ns     958 / 14.5 ns      188 / 0.4 ns       3,336 + 3,642
r26    1,470 / 5.7 ns     954 / 14.3 ns      0                  2,011 + 3,886
=====  =================  =================  =================  ==============

The buffer figures are after the tree and after global routing. No run had
crossing endpoints under the margin. What is left of the functional class in
r23 is the input ports' hold (921 endpoints at the fast corner), whose budgets
follow the tree.

Hold after global routing
-------------------------

The 3,819 buffers that repair added after global routing in r23 end at 1,530
scan inputs and 1,965 functional endpoints (``grt_hold.tcl`` over the buffers
that the global route stage added). So the scan shift paths are about a
third of the repair in all, not the greater part.

Result
------

=========================  =======  =======
Figure                     r13      r23
=========================  =======  =======
Hold buffers               13,682   5,994
Cells                      86,906   79,047
SLVT share                 12.9%    9.3%
Standard-cell area (um2)   14,100   13,342
Router violations          0        0
=========================  =======  =======

``signoff run --only slack,clocks,electrical`` on r23 passed slack in every
mode and corner and every electrical item. Setup at the slow corner is
+65.3 ps (a column product, ``g_column[30].u_column.product_q[14]``), and hold
at the fast corner +1.1 ps (a scan input in the frame buffer). On r19 the
same run failed hold at the fast corner by 0.36 ps on one input port path
(``act_in_tdata[15]``), in all three modes.

The clocks check passed every item on r23, the clock-pin slew at the typical
corner and the port registers' skew among them. The SRAM clock pins arrive at
199 to 210 ps at the slow corner and 135 to 142 ps at the fast one, against a
mean of 317 ps and 204 ps over the scan flops, read from the sign-off
parasitics of the same run.
