r03 and r04: synthesis effort and margin
========================================

With the RTL of r02, synthesis was run again at high effort (r03), and then at
high effort with a 5% late derate on top of the layout's (r04). Placement
stayed without setup repair.

=====  =======================  =========  ==========  ========
Run    Synthesis                func WNS   TNS         area
=====  =======================  =========  ==========  ========
r02    medium effort            -87.8 ps   -1,323 ps   12,742
r03    high effort              -43.8 ps   -230 ps     12,660
r04    high effort, 5% derate   -63.8 ps   -528 ps     12,654
=====  =======================  =========  ==========  ========

Area is standard cells after placement in um2. In r03 the pooling average
no longer failed; the worst endpoints were the column products::

    u_pointwise.u_array.g_column[13].u_column.product_q[14]/D   -43.83
    u_pointwise.u_array.g_column[13].u_column.product_q[13]/D   -25.44
    u_pointwise.u_array.g_column[12].u_column.product_q[14]/D   -24.21
    u_pointwise.u_array.g_column[26].u_column.acc[31]/D         -18.78

High effort was kept; the derate was dropped, because its netlist placed
worse. The 8x8 product of a column is one stage, so it stays the block's
limiting path (r05).
