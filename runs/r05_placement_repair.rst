r05 and r06: setup repair after placement
=========================================

The flow's placement stage only repaired slew and capacitance. A setup repair
now follows it, before detailed placement, with the flow constraints read
again so that the lockup latches stitched after global placement get their
exceptions. It aims at 47 ps of slack, the 5% of the period that multiplier
and broadcast paths must keep at sign-off for the kit update.

scan_en had a ten-cycle multicycle in the flow constraints; across the two
clocks its hold side came out 2.6 ns wrong and drew hold buffers into the
scan enable tree. A delay limit of ten core periods from scan_en replaced it.

Figures at placement (ideal clocks, slow corner, 5% derates). r05 ran on the
working tree of commit c283728, r06 on a clean checkout of dbe0cab, with the
same result:

=============  =========  =========  =======  ========
Mode           WNS        TNS        hold     r03 WNS
=============  =========  =========  =======  ========
func           60.0 ps    0          -5.2 ps  -43.8 ps
scan_capture   60.0 ps    0          -5.2 ps  -43.8 ps
scan_shift     481.3 ps   0          -5.2 ps  575.8 ps
=============  =========  =========  =======  ========

The repair removed 1,183 buffers, inserted 968, and resized 11,247 cells,
7,776 of them to another threshold. Standard-cell area went from 12,660 to
12,683 um2 and SLVT from 4.8% to 6.2% of 71,793 cells. With a margin of 0 it
had reached 19.5 ps.

The tightest endpoints are still the products and the pooling average::

    u_pointwise.u_act_source.u_average.low_by_low_q[17]/D     59.97
    u_pointwise.u_array.g_column[11].u_column.product_q[14]/D  60.12
    u_pointwise.u_array.g_column[22].u_column.product_q[14]/D  60.26
    u_pointwise.u_array.g_column[27].u_column.acc[30]/D        60.64

In r06 the layout check, the legality and supply check, the equivalence check
of the placed netlist and the early sign-off all passed. Hold is from ideal
clocks; the clock tree and hold repair come next.
