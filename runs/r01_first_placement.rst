r01: first placement of the full RTL
====================================

The first synthesis of the full RTL gave 66,329 cells with 20,424 flops, over
twice the plan's estimate of registers, and 10,100 um2 of standard cells
(12,190 um2 once the flops are scan flops). At 50% starting utilization and
1.6:1 the core came out at 370.2 x 231.1 um, wide enough for all fourteen
north-row macros with 18.9 um channels.

Floorplan
---------

The macro placement first stopped on the pooling store, which is flush with
the core's east edge::

    Cannot place u_pool.u_sram.u_macro at (364.176, 199.68) (372.536, 233.28),
    outside of the core (2.16, 2.16) (372.384, 233.28)

Positions were rounded to the nearest 0.432 um step, which moved an
east-flush macro past the edge. They now snap down, which keeps every macro
inside the core and on the M5 and site grid.

Timing at placement
-------------------

Ideal clocks, slow corner, 5% derates, no setup repair after placement:

=============  ========  ========  ========
Mode           WNS       TNS       hold
=============  ========  ========  ========
func           -5.5 ps   -11.1 ps  -4.3 ps
scan_capture   -5.5 ps   -11.1 ps  -4.3 ps
scan_shift     592.3 ps  0         -4.3 ps
=============  ========  ========  ========

The two failing endpoints were ``u_pointwise.u_requantizer.act_q[15]`` and
``act_q[16]``. The early sign-off passed its sdc, constrained and exceptions
checks, with the note that both resets are timed by their delay bound alone.

The timing report first listed six scan inputs behind lockup latches as
unconstrained in func and scan_capture, where a false path through the
latches had cut them. The latches are now bounded like a crossing (one core
period, no hold), so every endpoint stays timed.

Unchecked: hold after the clock tree, and the routed design.
