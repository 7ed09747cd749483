r10: first route
================

The first routed run, on the placed design of r09. The SRAM clock pins were
taken off the clock net before the tree and joined afterwards to the leaf net
of the register tree whose driver stood nearest to each pin (between 1.6 and
27.4 um away), so the 23 macro clock pins share the registers' latency. The
tree was built with a skew bound of 20 ps and a hold margin of 10 ps.

=========  ============  =========  ==========
Clock      Latency       Skew       Wire
=========  ============  =========  ==========
core_clk   276 - 288 ps  12.2 ps    39,187 um
noc_clk    280 - 285 ps  4.5 ps     7,029 um
=========  ============  =========  ==========

Hold repair behind the tree added 11,787 buffers (r07: 15,889 at a 20 ps
margin), and the repair at global route another 3,822 on 881 ends. Setup held
at +62.9 ps at the slow corner and hold at +10.3 ps at the fast one, both by
the flow's estimates.

Global route at a flat layer adjustment of 0.25 ended with 142 gcell edges one
track over their adjusted capacity, every one with free tracks left::

  M4     1500830    333713   22.24%   2 / 0 / 37
  M6     1378150    366090   26.56%   1 / 0 / 112

Detailed routing did not close::

  Violations left: 13244 Min Area on M7, 178 Metal Spacing on M4, 78 Short on M4,
  51 Lef58EolKeepOut on M4, 22 Lef58EolKeepOut on M5, 12 Short on M5, 7 Cut Spacing on V5

Diagnosis:

- Every Min Area marker is a VDD or VSS landing from M6 to M8. The two vias
  leave 0.032 x 0.054 um of M7, and the layer's minimum area is 0.0022 um2.
  The placement checks never run the router's checker, so this stood since the
  power grid was built.
- The other 360 markers lie at x = 363.7 um, along the west edge of the
  pooling store (fakeregfile_128x64), whose 212 pins stand 0.144 um apart.
  With only the 1 um halo in front of them the router stacked vias onto the
  pins and could not space them.

Fixes for r11:

- pdn_landings.tcl puts a 0.032 x 0.072 um M7 bar under each landing.
- macros.tcl keeps cells 4 um clear of the pooling store's pin edge with a
  soft placement blockage (a hard one covered the fixed row-end cells).
- M4 and M6 get a layer adjustment of 0.15 at global route.

Nothing of this run was signed off. Its database was replaced by r11.
