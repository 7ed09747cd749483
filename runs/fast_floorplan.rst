Floorplan and grid of the 1,250 MHz grade
=========================================

Outline
-------

The grade's first synthesis at 0.8 ns (RTL of 6456e43, updated kit's
dont-use list) gave 77,019 cells and 22,739 registers: 14,017 um2 of standard
cells with scan flops beside 29,775 um2 of macros. At 50% starting
utilization and 1.6:1, on the released grid of 8 rows and 8 sites with the
2.16 um margin, ``flow/die_size.tcl`` gives a die of 381.456 x 239.760 um
(91,458 um2). r29's die is 374.544 x 235.440 um (88,183 um2), so the grade's
die is 3.7% larger and does not keep r29's outline. It has its own outline,
ports and pin order, and no ``[frozen]`` table against r29: the grade needs
its own slot, as the integration notes say. The locked limits of the level
have no die-area goal yet.

Measured on r32 by the layout check (``make fast-checks``): core 377.14 x
235.44 um (1.602:1), 49.3% utilization at the floorplan (14,041 um2 of cells
with scan flops), 51.4% after placement.

Pins
----

The resets stand beside the streams that they gate (``RESET_PINS = streams``):
``core_rst_n`` on the south edge on M5 with the activation streams, and
``noc_rst_n`` on the west edge on M4 with the NoC stream. In trial 0 the path
from ``noc_rst_n`` through the handshake gate to ``noc_tready`` missed by
51.7 ps at placement with the released north pins; with the pins beside the
streams and the gates at their pins (``port_gates.tcl``), r32 has +90.5 ps on
``noc_tready`` and +132.3 ps on ``act_out_tvalid`` at sign-off.

Macros
------

The grade keeps the released arrangement, which follows the data flow:
frame, line and parameter banks in the north row in pairs whose pins face a
shared channel, the weight banks in the middle row on either side of the MAC
array with their pins facing it, and the south band for the activation
streams, the requantizer and the output packer. The period change shortens
every stage, but the classes of the released reports that fail at 0.8 ns are
arithmetic inside the pointwise and depthwise units, which the RTL split
(runs/fast_trials.rst), not macro-to-logic paths: the worst macro path at
sign-off in r32 is +98.6 ps (a weight bank's write-data clock gate) and the
SRAM read and write paths are +108 ps and more. No bank was moved for timing.

The pooling store moves (``flow/fast/macros.tcl``). In the release it sits at
the north-east corner of the core, y = 204.0 to 237.6 um, 29 um above the top
row of VSS bumps (rows every 50.4 um from y = 50.4 um). It draws the most
current for its footprint of any macro, and trial 1b read 2.66% of VSS drop
there on the released grid at 0.8 ns, above the 2.5% limit. The grade
centres it on the VSS bump row at y = 201.6 um (184.8 to 218.4 um), under the
bump on the M9 strap at x = 373.36 um, at the same east edge with its pins
facing the parameter store's channel. The 19 um band above it keeps rows.

Grid
----

The grid is the released one (flow/pdn.tcl): M1 and M2 rails, M5 and M6
straps, M8 and M9 straps with the supply pins on M9 and the pooling store's
own M5 grid; M7 carries only via landings off the reserved tracks, and M8 and
M9 carry power only. The bumps are the chip's checkerboard, written for the
grade's core by ``flow/bumps.py`` (signoff/anthurium_irb_fast.power.toml).

============================  =========  =========  ================================================
run                           VDD        VSS        worst place
============================  =========  =========  ================================================
r29 (1,066.7 MHz, released)   0.82%      2.27%      pooling store
trial 1b (0.8 ns, r29 die,    0.96%      2.66%      pooling store, at the north-east corner
released pool place)
r32 (0.8 ns, grade die, pool  1.61%      1.13%      VDD at the pooling store, between two VDD bump
on the VSS bump row)                                rows; VSS at an SRAM clock buffer beside it
============================  =========  =========  ================================================

The r32 figures come from the whole sign-off run of r32 (runs/fast_signoff.rst).
The grid was not redesigned:
the move of the pooling store under a bump was the change made for the drop,
and no power run of the synthesized grade was made to set a grid target
before it; the drop was judged on the routed database.

Spares
------

Sites of the spare clusters are reserved before global placement
(``flow/fast/spare_sites.tcl``): points every 4.32 um on every fourth row by
height outside the macros' halos are covered to 25 um by cluster sites 4 um
clear of macros and the core's edge, seeded one per bin of a 9 x 6 grid with
at least 50 points, and each site gets a placement blockage of its footprint.
After global placement ``flow/spare_cells.tcl`` fills the sites, removes the
blockages and adds a cluster for any logic cell beyond 27 um. In g2 the rows
were counted as row objects, which macros split once per channel, so whole
north-row channels had no point: 75 sites were reserved and 16 clusters were
added after placement, 7 of them in those channels 43 to 56 um from any site.
Counting rows by height, r32 reserves 82 sites and adds 7 clusters; its 89
clusters hold 1,424 spares, 1.49% of 95,741 logic cells, and the farthest
logic cell is 25.2 um from a cluster's centre (layout check of r32).
