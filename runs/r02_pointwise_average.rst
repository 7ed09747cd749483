r02: setup miss in the pooling average after placement
=======================================================

The second placement of the full RTL, after the pooling and frame-size fields
were registered ahead of their multipliers, missed setup by 88 ps in func and
scan_capture. The first placement, one RTL change earlier, had missed by 6 ps
(r01). Both ran synthesis at medium effort and placement without setup repair,
with ideal clocks at the slow corner and 5% derates.

Report
------

::

    Startpoint: u_pointwise.u_act_source.sum_q[30]
    Endpoint: u_pointwise.u_act_source.u_average.partial_high_q[35]
       134.3  134.3 ^ sum_q[30]/QN (SDFHx1, 15.2 fF, slew 197 ps)
        35.9  170.2 v INVx2
        62.0  232.2   two inverters of a repair tree
       126.8  358.9 ^ INVx1 (fanout 12, slew 138 ps)
        93.4  452.4 ^ OA222x2
       212.5  664.9   FAx1 carry and sum, four cells
       180.6  845.6   AND2, AO32, AO331, AO32
        38.7  884.3   AO32
        68.7  953.0 ^ FAx1, INVx1 to partial_high_q[35]/D
       865.3          required (937.5 - 30 uncertainty - 42 setup)
       -87.8          slack (VIOLATED)

Twenty endpoints failed, all in ``u_average.partial_high_q`` and
``partial_low_q`` and two in ``u_gate_scaler.offset_q``; TNS was -1,323 ps.

Diagnosis
---------

The path is logic, not wire: 16 cells, of which six are full adders, in one
stage of the average's multiply. The start register drives twelve partial
products through a tree of single-drive inverters, and its own output is
slow (134 ps) under 15 fF. The multiply of the pooled sum by its reciprocal
is built in one cycle.

Fix
---

On the flow side, synthesis at high effort (r03) and setup repair after
placement (r05). On the RTL side the average's multiply should be split like
the requantizer's, or its sum register duplicated for the high and low
halves; the RTL has since been changed (commit c283728 and before), and r06
shows the result.

======  ==========  ==========  ========
Run     func WNS    TNS         hold
======  ==========  ==========  ========
r01     -5.5 ps     -11 ps      -4.3 ps
r02     -87.8 ps    -1,323 ps   -6.7 ps
======  ==========  ==========  ========
