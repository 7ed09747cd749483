Anthurium-IRB integration notes
===============================

Anthurium-IRB is one squeeze-excitation inverted-residual engine of the NPU, and the
NPU carries four of them, one per compute cluster. Each is a hard block of about
345 x 215 um with 21 fakeram_256x128 macros and one fakeregfile_128x64, placed
flat. The size is an estimate until the first synthesis (specification, section
Floorplan and clocking). The block talks to its tile buffer through two activation
streams on the south edge and to the NoC through one packet stream on the west edge.

Clocks
------

=============  =========  ================================  ===========  ===========
clock          period     source                            setup        hold
                                                            uncertainty  uncertainty
=============  =========  ================================  ===========  ===========
``core_clk``   0.9375 ns  one-sixth of the 6,400 MT/s       30 ps        8 ps
                          LPDDR5 rate
``noc_clk``    1.25 ns    NoC clock, asynchronous to        35 ps        8 ps
                          ``core_clk``
shift clock    10 ns      scan shift, 100 MHz, on both      30 ps        8 ps
                          clock pins
=============  =========  ================================  ===========  ===========

The ingress FIFO and the reset synchronizers are the only crossings, so the chip
needs no phase or frequency relation between the two clocks. Both clocks must run
while a reset is asserted, because the registers behind the reset synchronizers
reset synchronously.

Resets
------

``core_rst_n`` and ``noc_rst_n`` are active low. Each can be asserted and released
at any time, without reference to a clock, and the block synchronizes the release in
its own domain and brings each reset into the other domain. A pulse must last at
least four ``noc_clk`` cycles (5 ns). When both resets are asserted together, they
must overlap for at least four ``noc_clk`` cycles, in either order.

Each reset alone needs the chip to resend traffic:

* After ``core_rst_n`` alone, the NoC resends from the layer's CONFIG packet, and
  the tile buffer resends the input frame from its start. The output frame in
  progress ends without ``act_out_tlast`` and must be discarded.
* After ``noc_rst_n`` alone, the NoC resends every packet from the running layer's
  CONFIG on, or from the last CONFIG when no layer runs, with the original sequence
  numbers. The block discards the packets that it had completed.

In ``scan_mode`` the synchronizers are bypassed, and the tester drives the reset
pins directly.

Streams
-------

Both activation streams are 128-bit AXI4-Stream on ``core_clk``, 16 channels a beat.
``act_in`` carries the input frame strip by strip and, for a residual layer, the
whole frame a second time while the projection runs. The tile buffer must send this
second pass without waiting for output beats, because the projection waits for it.
``act_out`` carries the output frame row-major. Each pass and frame ends with
``tlast``.

The NoC stream is 128-bit AXI4-Stream on ``noc_clk``, carrying packets framed by
``noc_tlast``, each with a header that holds the type, a sequence number that rises
by one for every packet sent, the payload length and an address. Packets for the
next layer can be sent while a layer runs. They wait in the ingress FIFO, and
``noc_tready`` stays low while it is full. Neither stream uses byte enables. The
interface notes give the full contracts.

Port budgets
------------

The budgets are the specification's limits. They are counted from the mean clock
arrival at the block's port registers, not from the clock pin, so the chip balances
the registers at the far end of each stream to that arrival. Every minimum delay is
0.

==========================  ============  ===========  ===========  ================
ports                       clock         input delay  output       left inside the
                                                       delay        block, in / out
==========================  ============  ===========  ===========  ================
``act_*``                   ``core_clk``  330 ps       375 ps       607.5 / 562.5 ps
``noc_t*``                  ``noc_clk``   550 ps       500 ps       700 / 750 ps
``scan_*``,                 ``core_clk``  50%          50%          468.75 ps
``status_error``
every port in scan shift    shift clock   50%          50%          5 ns
==========================  ============  ===========  ===========  ================

The activation delays are short because the tile buffer abuts the south edge. In the
scan modes the resets are also timed, at half the period. In functional mode they
are asynchronous, and the path from each reset pin to its synchronizers is held
under 0.9375 ns.

Drivers and loads
-----------------

Timing assumes that a BUFx2_ASAP7_75t_R drives every input, and that every output
sees 4 fF, except ``noc_tready`` at 8 fF. A weaker driver or a larger load must be
checked against the block's Liberty model.

Pins and layers
---------------

=====  =====  =====================================================  =====
edge   layer  ports                                                  pins
=====  =====  =====================================================  =====
south  M5     ``act_in_*``, ``act_out_*``                            262
west   M4     ``noc_*``                                              131
north  M5     clocks, resets, ``scan_*``, ``status_error``           71
=====  =====  =====================================================  =====

Supply pins are on M9. Signals inside the block use M1 to M7, and M8 and M9 carry
power only.

One M7 track in three, every 192 nm on the 64 nm M7 grid, is kept free across the
whole block for top-level routes. Nothing of the block, power included, lands on
these tracks, and the chip may route over the block on them. Other M7 tracks and
every layer below belong to the block.

Power
-----

The block's grid runs M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps, and
the chip connects to the block pins on M9. Static IR drop inside the block stays at
or under 2.5% per rail, with 3.5 mW for each fakeram_256x128 and 2 mW for the
register file, 75.5 mW of macro power in all. The chip's own drop down to those M9
pins adds to the block's, so the chip's grid budget has to leave room for the
block's 2.5%.

Scan
----

The block has 32 chains, from ``scan_in[i]`` to ``scan_out[i]``, whose lengths
differ by at most 8 flops. The chip's test controller wraps them in its decompressor
and X-tolerant compactor. SRAM outputs are X in capture, so the compactor must
accept X on the chains that capture them.

=============  =========  =======  ==================================
mode           scan_mode  scan_en  clocks
=============  =========  =======  ==================================
functional     0          0        functional periods
scan shift     1          1        100 MHz shift clock on both pins
scan capture   1          0        functional periods
=============  =========  =======  ==================================

In functional mode the test controller ties ``scan_mode`` and ``scan_en`` low.
``scan_en`` has its own buffer tree in the block and is also the test enable of
every clock gate. The chain lengths are known only after the chains are stitched in
placement.

Hand-off views
--------------

The Makefile builds every view from the final routed database:

* ``make gds``: layout, merged with the SRAM layouts
* ``make lef``: abstract with pins, obstructions and the M7 reservation
* ``make lib``: Liberty timing model at the slow and fast corners
* ``make netlist``: Verilog netlist with the scan chains
* ``make spef``: parasitics at the slow and fast corners
* ``make sdc``: constraints for the func, scan_shift and scan_capture modes

Figures in these views that involve a macro rest on the typical-only SRAM timing
views, derated by 10%, and are estimates.
