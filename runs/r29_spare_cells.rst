r29 and r30: spare cells in both databases, and the ECO's hold margin
======================================================================

r29 is the frozen database rebuilt with spare cells, and r30 is the kit-update
ECO on it. Both come from one ``make -j 2 signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=7`` in a clean clone at 6fb6458 (RTL ab7247f), which took 42 min
and gave SIGNOFF PASS at both levels. Release 1.0 is r27 and r28 on the same RTL.

Spare cells
-----------

``flow/spare_cells.tcl`` runs in the global placement hook after the scan
stitching. It seeded 49 clusters on the 9 x 6 grid and added 25 more where a
logic cell was still over 27 um from every cluster::

  [INFO FLW-0941] spares: 74 clusters (49 seeds, 25 for cover), farthest logic cell 26.7 um from a cluster before legalization
  [INFO FLW-0942] spares: 1258 cells in 74 clusters, one tie cell each

After legalization and routing the layout check finds the same 74 complete
clusters in both databases, 1,184 spares (1.83% of the 64,757 synthesized
cells, 1.45% of the routed frozen layout's logic cells), and the farthest logic
cell 28.1 um from the center of a cluster::

  PASS every cluster holds the full mix of 16 spares and a tie cell: []
  PASS no spare is an adder or an SLVT flop: []
  PASS every spare input on its cluster's tie cell: []
  PASS no spare output connected: []
  PASS every spare flop on the clock tree of a clock port: []
  PASS 1184 spares, 1.45% of 81640 logic cells (1 to 2%)
  PASS every logic cell within 30 um of a spare cluster's center (farthest 28.1 um, at 253.0 158.9)

On the placed layout without the cluster that is nearest to the most logic
cells (spare_08, 4,180 of them), the farthest logic cell is 35.5 um from a
cluster and the check fails, as ``make check-bad-spares`` requires. ``make
eco-check`` found all 1,258 spare and tie cells of r30 with the master and
place that they have in r29, and it fails on a copy with one spare moved by a
site.

Cost
----

Figures are from the whole sign-off runs of each database. Hold buffers are the
repair's own counts, and power is the sign-off's workload power with the macros
at their stated power.

==========================  ==========  ==========  ==========  ==========
Figure                      r27         r29         r28 (ECO)   r30 (ECO)
==========================  ==========  ==========  ==========  ==========
spare cells and ties        0           1,258       0           1,258
placed cells                79,047      82,898      89,170      91,328
cell area (um2)             13,342      13,775      14,696      15,004
hold buffers                5,994       7,809       7,547       7,810
SLVT share of cells         9.3%        13.0%       10.2%       15.5%
setup, SS                   +65.3 ps    +71.6 ps    +57.2 ps    +61.0 ps
hold, FF                    +1.1 ps     +7.8 ps     +9.8 ps     +4.5 ps
clock-pin slew, TT          36.1 ps     37.1 ps     37.3 ps     39.0 ps
port register skew, SS      7.8 ps      12.9 ps     8.5 ps      14.1 ps
port register skew, FF      not kept    19.3 ps     not kept    20.6 ps
power                       170.1 mW    171.9 mW    173.3 mW    175.2 mW
IR drop, VDD and VSS        0.82/2.27%  0.82/2.27%  0.82/2.27%  0.82/2.28%
==========================  ==========  ==========  ==========  ==========

The spares themselves take 164 um2 and 0.19 mW. Most of the rest comes from
hold repair. The clusters go in after global placement, so the legalizer
displaces the logic around each one, and the tree and the hold repair are
built on that placement. Scan hold before repair grew from 1,620 endpoints and
6,297 ps to add (r27) to 2,507 endpoints and 15,725 ps (r29)::

  [INFO FLW-0931] hold under 10 ps: scan         2507 endpoints,   15724.9 ps to add
  [INFO FLW-0931] hold under 10 ps: functional   1108 endpoints,   16613.8 ps to add

A trial through the clock tree with the spare flops' clock pins tied low
added 3,625 hold buffers at the tree step against 3,802 with them on the tree,
so the 148 spare flops account for about 180 buffers and the displaced
placement for the rest. The clock network rose from 6.0 to 7.3 mW. The tree
has 148 more sinks, scattered over 74 clusters, and 45,400 um of wire on
``core_clk`` against 39,600 um. We keep the spare flops on the tree, so that a
fix uses one without rebuilding a leaf.

Setup and hold both gained at the frozen level. The worst port register skew
rose to 19.3 ps at FF, against a limit of 46.9 ps, and the next section traces
it. The SLVT share rose with the setup repair after the tree, which
started from 43 violating endpoints against 3 in r27. The IR drop is unchanged
at the pooling store.

Port register skew
------------------

The port budgets of ``core_clk`` count from the mean clock arrival over its
19,521 sinks, and sign-off holds each register on a port path within 5% of the
period of that mean (46.9 ps). In r29 the worst is
``u_fbuf.g_macro[1].u_sram.rdata[113]``, a read register of frame-buffer macro
1 and the last flop of scan chain 2, so its port is ``scan_out[2]``. It is
early at every corner, by the same amount in func, scan_capture and scan_shift
(where the limit is 0.5 ns), and it is the worst at FF and TT. At SS a
pixel-buffer register that is 12.9 ps late is worse. The report items below are
from the sign-off of the rebuild of r29 on the second machine, whose recorded
figures and worst port skew equal the record run's. The record run's excerpt
keeps no port skew item::

  port_skew/func/FF/core_clk: 0.019327 ns (at most 0.046875), u_fbuf.g_macro[1].u_sram.rdata[113]$_DFF_P_/CLK at 0.1751, mean 0.1944; 0 of 1294 port registers over
  port_skew/func/TT/core_clk: 0.016358 ns (at most 0.046875), u_fbuf.g_macro[1].u_sram.rdata[113]$_DFF_P_/CLK at 0.2116, mean 0.228; 0 of 1294 port registers over
  port_skew/func/SS/core_clk: 0.012927 ns (at most 0.046875), u_pointwise.u_pixel_buffer.g_slot[0].g_beat[3].data_q[78]$_DFF_P_/CLK at 0.3042, mean 0.2913; 0 of 1294 port registers over

The register's leaf is ``clkbuf_leaf_11__023613_``, a BUFx4f_ASAP7_75t_SL at
(35.4, 219.2). It drives 10 SDFHx1 read registers of the same macro, which
stand in the column at x = 35.1 um beside the macro's pin edge, spread over
40.5 um of it on 43.6 um of wire. No spare flop is on this leaf, nor under its
clock gate, because the spare flops join the tree on ungated leaves. The
nearest ones (``spare_29``) lie about 6 um west of the leaf buffer. The leaf
ends the gated branch of ``u_fbuf.g_macro[1].u_sram.u_rdata_gate.u_icg``, whose
128 read registers arrive at 174.7 to 180.0 ps at FF against a mean of 194.4
ps, the earliest group on ``core_clk``. Only ``rdata[113]`` among them is a
port register. The next earliest port registers are the chain ends among the
write registers of frame-buffer macro 0 at 178.3 ps (16.1 ps early), and the
latest are the ``act_in`` registers of the pixel buffer at 208.7 ps (14.3 ps
late). r27's record keeps only the SS item, 7.8 ps at ``u_fifo.flushing``, so
the 8.4 ps that this record first gave for r27 has no source in r27's records.

Global placement and scan stitching come before the spare clusters, so they are
the same in both databases, and chain 2 ends at the same register. The clock
gate is placed at (79.0, 229.8), 45 um east of its registers, and the legalizer
moved it by 0.4 um in r29. The difference is the tree. To see it we rebuilt
both databases through the clock tree (``make cts NUM_CORES=4`` in clean
clones). The r27 rebuild at 5cfd3b4 reproduced r27's hold classes (1,620 scan
endpoints and 6,296.9 ps) and its 3 setup endpoints, and the r29 rebuild at
6fb6458 gave the same tree as the sign-off database (1,794 buffers and 45,426
um of wire on ``core_clk``). A third build at 6fb6458 took the 148 spare flops'
clock pins off their nets just before the tree. The arrivals below come from
our own timing session on each tree-step database with the functional
constraints and placement estimates, as the mean of early and late arrival,
which is how sign-off lists them.

==================================  ===========  ===========  ===============  ===========
Figure                              r27, tree    r29, tree    r29 trial, no    r29,
                                    step         step         spare flop       sign-off
                                                              clocks, tree
                                                              step
==================================  ===========  ===========  ===============  ===========
core_clk leaf buffers               798          1,321        1,275
core_clk path depth                 8 to 10      8 to 13      8 to 10
clock gate                          (35.1,       (79.4,       (34.8,           (79.4,
                                    170.9)       229.8)       169.6)           229.8)
buffer levels under the gate        2            4            3                4
rdata[113] against the mean, FF     +11.2 ps     -11.5 ps     +0.4 ps          -19.3 ps
rdata[113] against the mean, SS     +5.7 ps      -1.1 ps      +1.1 ps          -11.4 ps
hold buffers at the tree step       2,175        3,802        7,535
==================================  ===========  ===========  ===============  ===========

With the spare flops among its sinks, the tree builder switches to another way
of building the tree, which the r29 log reports and the r27 log does not::

  [INFO CTS-0995] The tree is deep. Paths lose less if cells that lie far apart are joined in twos to fours, so it is built that way.

In that mode it leaves the clock gate where placement put it and bridges the 45
um to the register column with four levels: a BUFx5 beside the gate on a 75.5
um net, a BUFx4f, a BUFx12f on a 91.7 um net and the BUFx4f leaf. In r27 and in
the trial, the builder moved the gate beside the column and needed two or three
levels under it. At SS the r29 branch comes within 1.1 ps of the mean at the
tree step, but at FF it already ends 11.5 ps early there, and routing and
extraction take it to 19.3 ps at sign-off. The figure therefore did not move
through a spare flop or extra sinks on the leaf, nor through a route lengthened
by displaced logic. It moved because the spare flops' sinks changed how the
whole tree is built, and the new tree makes this gated branch short. The ECO
keeps the tree, so r30 has the same register at 20.6 ps.

No fix is needed in this release, because 19.3 ps (r29) and 20.6 ps (r30) leave
26 ps to the 46.9 ps limit. Taking the spare flops off the tree is not a fix.
In the trial it put the register back on the mean, but it made the tree about
60 ps longer than r29's (347 to 361 ps) behind the same SRAM lead and nearly
doubled the hold buffers at the tree step, to 7,535. The earlier trial in the
cost section tied the pins low rather than disconnecting them, and we did not
run it again. For the next base-layer change we list one fix: place each
frame-buffer read-data clock gate (``u_fbuf.g_macro[*].u_sram.u_rdata_gate``)
beside the middle of its read-register column before the tree is built, as the
builder itself did in r27, then check the FF skew, the hold buffers and the
tree's mode in a whole run. It has not been tried.

Not measured: r27's skew at FF and TT, which its record does not keep, and any
routed figure of r27 or of the trial, whose builds stop at the tree. The
tree-step figures rest on placement estimates, which put the r29 branch 7.8 ps
later than sign-off at FF.

ECO hold margin
---------------

r28's hold repair aimed at the flow's 10 ps margin, although no endpoint
missed hold after the kit edits (+6.2 ps at FF). The constraints already carry
8 ps of hold uncertainty and sign-off asks for a slack of zero, so the ECO now
aims at zero. At exactly zero the repair still padded the 1,266 endpoints that
met hold narrowly, with 946 buffers. The ECO therefore aims at 0.01 ps under
zero, which repairs only endpoints that miss. We ran ``make eco`` on r29 with
each margin and read what the ECO added, removed, resized and moved from the
sign-off command's frozen check (``--only frozen``):

==============================  ===============  ===============
Figure                          margin 10 ps     margin -0.01 ps
                                (as r28)         (r30)
==============================  ===============  ===============
cells added                     13,600           12,641
cells removed                   4,211            4,211
cells resized                   56               56
cells moved                     0                0
nets rerouted                   24,038           22,193
hold buffers added              960              1
hold at FF, ECO's extraction    +11.5 ps         +5.3 ps
==============================  ===============  ===============

The 12,633 gates that replace the 4,211 full adders are in both, and so are
7 buffers of the slew repair. The resized cells are the 56 SLVT flops. Setup
repair also swapped the Vt of 914 of the new gates, since setup after the kit
edits was +30.5 ps by the ECO's estimate, under the flow's 47 ps margin. At
sign-off r30 has +4.5 ps of hold at FF, against +9.8 ps in r28, which is the
intended result of the lower margin.

Checks and what was not run
---------------------------

In the same clone ``signoff run --release`` then passed on both levels, with
29 checks for r29 and 30 for r30, and a record of 17 figures of 17 within 2% of
runs/signoff.csv for each. The layout check and the scan flush passed on r29 and r30,
the four-state simulation passed its 12 runs, ``make eco-check`` passed, and
the hand-off views of both databases were built and checked, including the
comparison of the views with views written without the derates.

On a second machine, ``make -j 2 signoff SIGNOFF_JOBS=7 NUM_CORES=8`` without
``--record``, from a clean clone at 7eea501 (the flow of 6fb6458 with the
documents of this release), rebuilt r29 and r30 in 41 min and gave SIGNOFF
PASS with 29 and 30 checks. Its record check compared the 17 figures of each
level with runs/signoff.csv and passed; setup (+71.6 and +61.0 ps), hold (+7.8
and +4.5 ps), cell area (13,775 and 15,004 um2) and power (171.91 and 175.2 mW)
came out as in the table above, and the hand-off views of both were built and
checked again. Power and IR
drop rest on the typical-only SRAM views and the stated macro power, so they
are estimates. The trial ECOs were judged by the frozen check alone.
