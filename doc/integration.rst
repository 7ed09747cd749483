Anthurium-IRB integration notes
===============================

Anthurium-IRB is one squeeze-excitation inverted-residual engine of the NPU, and the
NPU carries four of them, one per compute cluster. Each is a hard block of
374.544 x 235.440 um with 21 fakeram_256x128 macros and one fakeregfile_128x64,
placed flat. The block talks to its tile buffer through two activation streams on
the south edge and to the NoC through one packet stream on the west edge. Clocks,
resets and scan enter on the north edge.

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

``core_rst_n`` and ``noc_rst_n`` are active low. The chip must keep to these rules:

* Either reset can be asserted and released at any time, without reference to a
  clock. The block synchronizes the release in its own domain and brings each reset
  into the other domain.
* A pulse lasts at least four ``noc_clk`` cycles (5 ns).
* When both resets are asserted together, they overlap for at least four
  ``noc_clk`` cycles, in either order.
* In functional mode the path from each reset pin to its synchronizers is held
  under 0.9375 ns, and no hold check applies. In scan shift and scan capture the
  tester holds both resets high, and the synchronizers are bypassed.

No handshake completes at a port while the logic behind it is in reset.
``act_in_tready`` and ``act_out_tvalid`` fall as soon as ``core_rst_n`` asserts,
and ``noc_tready`` falls as soon as ``noc_rst_n`` asserts, without a clock edge.
Each reset alone needs the chip to resend traffic:

* After ``core_rst_n`` alone, the NoC first completes the packet whose header or
  beat it offers at the assertion, and then resends from the layer's CONFIG with
  sequence numbers that continue from the last packet it sent. For a layer with the
  late load it also resends, after the CONFIG, WEIGHTS packets that restore the
  expansion weights and parameters that its LATE packet overwrote. The tile buffer
  resends the input frame from its start. The output frame in progress ends without
  ``act_out_tlast`` and must be discarded. When the packet that the NoC completes
  is a CONFIG that the port had not taken and that fails the configuration checks,
  the block starts that CONFIG's rejected layer first: the tile buffer sends one
  frame for it before the resent frame, and the first output frame after the
  release is discarded. The specification (section Resets) gives the reasons.
* After ``noc_rst_n`` alone, the NoC resends every packet from the CONFIG of the
  running or rejected layer (the oldest whose output frame has not ended) on, or
  from the last CONFIG when the engine is idle or loading, with the original
  sequence numbers. The ingress FIFO is emptied, so the first beat that the block parses
  after the release is the first one accepted after it. The block discards the
  packets that it had completed.

The state of each port after each reset alone is tabulated in the interface notes
(section Resets).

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

Port timing
-----------

The budgets below are the locked limits of the block, and the mode SDCs set exactly
these delays. They are counted from the mean clock arrival at the block's port
registers, not from the clock pin, so the chip balances the registers at the far
end of each stream to that arrival. In the hand-off SDC each clock's mean is
represented by one register clock pin named with ``-reference_pin``, the one
nearest the mean at all three corners. Every minimum delay is 0.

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

The activation delays are short because the tile buffer abuts the south edge.
Timing assumes that a BUFx2_ASAP7_75t_R drives every input and that every output
sees 4 fF, except ``noc_tready`` at 8 fF. A weaker driver or a larger load must be
checked against the block's Liberty views.

``scan_en`` changes only between shift and capture, on the shift clock. The
functional and capture modes hold it, and scan shift leaves it free and times
it against the budget of the last row: the chip must deliver each edge within
5 ns of the shift clock edge, and not before that edge. Its buffer tree reaches
the scan enables of the scan flops and the test enables of the clock gates.
``make scan-en-timing`` measured it on each level's routed database with the
parasitics of its sign-off run, from the ``scan_en`` pin to the nearest and
the farthest enable, on the latest arrival for setup and the earliest for hold:

=====================  ======  ===========  ============  ===========  ==========
level                  corner  nearest pin  farthest pin  setup slack  hold slack
=====================  ======  ===========  ============  ===========  ==========
frozen (r35)           SS      180 ps       2,276 ps      2,561 ps     120 ps
frozen (r35)           FF      91 ps        1,161 ps      3,736 ps     58 ps
ECO (r36)              SS      189 ps       2,336 ps      2,482 ps     131 ps
ECO (r36)              FF      95 ps        1,190 ps      3,706 ps     65 ps
revision 1.2 (r42)     SS      335 ps       1,649 ps      3,203 ps     266 ps
revision 1.2 (r42)     FF      156 ps       797 ps        4,105 ps     111 ps
grade (r43)            SS      40 ps        2,182 ps      2,670 ps     99 ps
grade (r43)            FF      20 ps        1,084 ps      3,809 ps     43 ps
=====================  ======  ===========  ============  ===========  ==========

The released levels have 20,935 enables, 243 of them on clock gates, and the
grade 23,037, 301 on clock gates. Every level meets the budget with more than
2 ns to spare. The tree is a chain of buffers more than a balanced tree, so
the spread from the nearest to the farthest pin is wide.

The timing views hold the functional mode, where ``scan_en`` is low, so they
carry no check on it. The chip times it with the block's netlist, SPEF and
``sdc/scan_shift.sdc``, or budgets its own wiring with the figures above.

Pins and layers
---------------

=====  =====  =====================================================  =====
edge   layer  ports                                                  pins
=====  =====  =====================================================  =====
south  M5     ``act_in_*``, ``act_out_*``                            262
west   M4     ``noc_*``                                              131
north  M5     clocks, resets, ``scan_*``, ``status_error``           71
=====  =====  =====================================================  =====

Supply pins are the M9 straps. Signals inside the block use M1 to M7, and M8 and M9
carry power only.

Reserved M7 tracks
------------------

M7 runs vertically on a 64 nm pitch, with 5,852 tracks at x = 0.016 + 0.064 k um
across the block. Every third track, starting with the first, is reserved for the
chip, which gives 1,951 tracks at x = 0.016 + 0.192 n um (n = 0 to 1,950). The block
has no metal on them, power included, and the floorplan draws a routing blockage on
each before the power grid.

In the LEF abstract each reserved track is free over 96 nm, which is a 32 nm wire
with the 32 nm minimum spacing on both sides, and the two tracks between reserved
ones are obstructed over the full height. The chip may therefore route over the
block on M7 with minimum-width wires on the reserved tracks only. Every other M7
track and every layer from M1 to M6, and M8, belong to the block. The abstract check
holds the LEF to exactly this grid.

Power
-----

The block's grid runs M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps. The
M9 straps are the supply pins, with centres at x = 16.96 um for VDD and 6.16 um for
VSS, every 21.6 um.

The static IR figures of the sign-off runs assume this bump map, and the chip must
place its bumps so:

====  ==============================  ==============================  ============
rail  bump columns (strap centres)    bump rows (pad centres)         bumps
====  ==============================  ==============================  ============
VDD   every second VDD strap from     y = 25.2 um and every 50.4 um   9 x 5 = 45
      x = 16.96 um (16.96 to          (25.2 to 226.8 um)
      362.56 um, every 43.2 um)
VSS   every second VSS strap from     half a pitch higher, y =        8 x 4 = 32
      x = 27.76 um (27.76 to          50.4 um and every 50.4 um
      330.16 um, every 43.2 um)       (50.4 to 201.6 um)
====  ==============================  ==============================  ============

M9 is thin, so each bump feeds its strap at three points over the 16 um of its pad,
at the pad centre and 7.2 um above and below it. The top VDD row has only the centre
and the point below it, because the straps end at y = 233.289 um.

Static IR drop inside the block must stay at or under 2.5% per rail, with 3.5 mW for
each fakeram_256x128 and 2 mW for the register file, 75.5 mW of macro power in all.
The chip's own drop down to the M9 pins adds to the block's, so the chip's grid
budget has to leave room for the block's 2.5%.

Scan
----

The block has 32 chains, each from ``scan_in[i]`` to ``scan_out[i]``, whose lengths
differ by at most 8 flops. The chip's test controller wraps them in its
decompressor and X-tolerant compactor.

===============  =====  =========  ============  =====================================
port             width  direction  clock         use
===============  =====  =========  ============  =====================================
``scan_in``      32     in         ``core_clk``  chain inputs, one a chain
``scan_out``     32     out        ``core_clk``  chain outputs, one a chain
``scan_en``      1      in         ``core_clk``  shift enable, test enable of every
                                                 clock gate
``scan_mode``    1      in         ``core_clk``  test mode, bypasses the reset
                                                 synchronizers
===============  =====  =========  ============  =====================================

=============  =========  =======  ==================================
mode           scan_mode  scan_en  clocks
=============  =========  =======  ==================================
functional     0          0        functional periods
scan shift     1          1        100 MHz shift clock on both pins
scan capture   1          0        functional periods
=============  =========  =======  ==================================

In functional mode the test controller ties ``scan_mode`` and ``scan_en`` low.
``scan_en`` has its own buffer tree in the block. Every flop but the reset
synchronizers is a scan flop, and a chain that passes from a ``noc_clk`` flop to a
``core_clk`` flop has a lockup latch at that point. The scan flops shift through
their inverting output, so the data changes polarity from stage to stage, and the
chip's test tools must take the polarity from the netlist. SRAM outputs are X in
capture, so the compactor must accept X on the chains that capture them. On the
routed layout of run r12 the chains hold 646 to 647 flops each.

Hand-off views
--------------

``make handoff`` builds the views of the frozen database (``build/flow``) into
``build/handoff/frozen``, those of the ECO database (``build/eco``) into
``build/handoff/eco`` and those of the revision 1.2 level (``build/metal_eco``)
into ``build/handoff/metal_eco``. ``make handoff-frozen``, ``make handoff-eco``
and ``make handoff-metal`` build one of them, and ``make handoff-fast`` those of
the grade (``build/fast/eco``) into ``build/handoff/fast``. ``HANDOFF_FROZEN``,
``HANDOFF_ECO``, ``HANDOFF_METAL``, ``HANDOFF_FAST`` and ``HANDOFF_DIR`` name
other folders. The parts on the updated kit fail, rather than being skipped,
until the updated extraction rules (``build/kit/rcx_patterns.rules``, from
``make kit-update``) and their database exist.

==============================  =================================================
file                            content
==============================  =================================================
``anthurium_irb.gds``           layout, merged with the SRAM layouts
``anthurium_irb.lef``           abstract with pins and obstructions, reserved M7
                                tracks left free
``anthurium_irb.v``             routed netlist with the scan chains, without taps
                                and fillers
``lib/anthurium_irb_SS.lib``    timing view at SS (0.63 V, 100 C)
``lib/anthurium_irb_TT.lib``    timing view at TT (0.70 V, 25 C)
``lib/anthurium_irb_FF.lib``    timing view at FF (0.77 V, 0 C)
``spef/anthurium_irb_SS.spef``  parasitics for each corner, extracted from the
``spef/anthurium_irb_TT.spef``  routed layout
``spef/anthurium_irb_FF.spef``
``sdc/func.sdc``                constraints of each mode, for the block alone
``sdc/scan_shift.sdc``
``sdc/scan_capture.sdc``
==============================  =================================================

Each timing view is written in a session with its corner alone, from the
functional constraints without ``set_driving_cell``, so that the clock-to-output of
one corner and the driver of the clock port do not leak into the arcs. The views
hold the functional mode only. The derates of the constraints (the 5% OCV and the
10% on the SRAMs) reach the timing checks of the views and none of their delay
arcs. Each corner's view was written a second time without the ``set_timing_derate``
lines, for the release 1.0 views of the frozen and ECO databases, and compared the
two value by value. At every corner the clock-to-output, input-to-output and clock
tree arcs were the same, as the earlier test of the r13 layout found for the
clock-to-output arcs. Every setup, hold, pulse width and period value was larger
with the derates, by 6.7 to 54.7 ps. The chip therefore applies its own derates to
the block's delay arcs and must not derate its checks again. ``make handoff-derates``
repeats the comparison, and ``make handoff`` runs it on every build of the views.
The timing model leaves out the exceptions given with ``-through`` or ``-to`` (the
FIFO crossing and the lockup latches), which makes it tighter than the block's own
constraints on those paths. The scan modes, and ``scan_en`` with them, are timed
from the netlist, the SPEF and the mode SDCs.

The frozen database is extracted with the kit's rules and the ECO database with the
updated ones. The kit's rules hold one model, so the three SPEF files of a database
carry the same RC, and they are named by corner so that the chip reads them beside
the matching views.

The mode SDCs are written out from the block's constraints after the clock tree,
with propagated clocks, and need no helper script. They are read back in a plain
timing session at the FF corner before they are kept. They name only the block's
own ports and pins, so at the chip they apply to the block run alone, with its
SPEF.

The build checks the views before it keeps them, and ``make handoff-check-bad``
shows each check failing on a spoiled copy:

* the abstract's size is the die, the layout's M7 blockages lie on every third
  track, each reserved track is free over 96 nm, and every other track is obstructed
  over the full height (bad case: an abstract with a full M7 obstruction)
* the three views have distinct names and operating points, the same pins and
  arcs, and a clock-to-output that is ordered SS > TT > FF on every output arc (bad
  case: the SS view given as the TT view)
* each mode SDC has no ``source`` command, no call of the helper and no library
  named on a driver, and plain sta reads it back without an error or warning and
  finds both clocks (bad case: ``constraints/func.sdc`` itself)

* each view's delay arcs equal those of a view written without the derates, and
  each timing check is larger (bad case: the SS view with every table scaled by
  1.05)

The views of r35 and r36, built as above at 4b632b6, and of r42 and r43, built at
f5d8fea, gave these clock-to-output figures for ``act_out_tvalid`` (the largest
entry of each table):

======  ===============  ============  ==========  ====================  ============
corner  operating point  frozen (r35)  ECO (r36)   revision 1.2 (r42)    grade (r43)
======  ===============  ============  ==========  ====================  ============
SS      0.63 V, 100 C    808.6 ps      835.3 ps    883.5 ps              794.7 ps
TT      0.70 V, 25 C     616.6 ps      634.0 ps    643.1 ps              584.1 ps
FF      0.77 V, 0 C      517.1 ps      529.1 ps    516.6 ps              466.7 ps
======  ===============  ============  ==========  ====================  ============

Figures in these views that involve a macro rest on the typical-only SRAM timing
views and are estimates.

Kit update
----------

After sign-off on the current kit, a characterization release makes two changes,
and the build applies both by script from the installed kit:

* It bans every full-adder and half-adder cell in all Vt flavors, and every SLVT
  flip-flop.
* It raises wire capacitance by 10% on M2 to M5 and by 6% on M6 and M7.

The update is taken as an ECO on the frozen database, which make still rebuilds
from the frozen RTL and scripts. The ECO removes every banned cell and closes the
same targets on the new RC, and it must leave macro placement, pins and the power
grid exactly as in the frozen database. The ports, pins, reserved M7 tracks, bump
map and port timing above therefore hold for both databases. The ECO's Liberty and
SPEF rest on the updated extraction rules, so the chip takes the ECO's views as one
set and never mixes them with the frozen database's files.

The ECO (``make kit-update``, then ``make eco``) swaps each SLVT flop for its
LVT twin of the same footprint in place (815 in r36), and replaces each full
and half adder by gates of the adder's own Vt at its site (4,206 adders by
12,611 gates in r36). Repair at the new RC then moves and resizes only new
cells, adds hold buffers only where an endpoint misses hold, and puts a buffer
in front of a clock pin whose slew at TT passes 60 ps. Registers keep their
names and places. ``make eco-check`` compares the ECO database with the frozen
one and fails on any banned cell, and on any difference in macro placement,
spare cells, block pins or VDD and VSS special wiring.

The two databases differ at the block's boundary only in timing:

==========================  =============  =============
Figure                      Frozen (r35)   ECO (r36)
==========================  =============  =============
Setup, slow corner          +52.6 ps       +66.3 ps
Hold, fast corner           +0.9 ps        +2.7 ps
Cells                       82,432         90,849
==========================  =============  =============

Both databases hold the same 80 clusters of spare cells, placed so that every
logic cell has one within 30 um (Anthurium-IRB specification, Spare cells). A
later fix that uses them changes only the block's metal and vias, so its
outline, pins, power grid and base layers stay as delivered, and the block's
views are written again with the fix.

Revision 1.2 level
------------------

Revision 1.2 changes the decoder as the specification describes (Packet
handling, Revision 1.2): a header ahead of the expected sequence number and a
bank or parameter-store write past the end set ``status_error``. The level
``anthurium_irb_metal_eco`` (r42 in ``build/metal_eco``) lays the patched RTL
out with the released flow on the current kit, with the buffers and inverters
on the ports' nets held from the resize step on, and takes it through two
rounds of the same kit-update ECO, so the chip takes r42 and its views from
``make handoff-metal``. Its die, pins, port timing, reserved M7 tracks, bump map and
chains are those of the released levels. Its cells, scan order and spare
clusters (86) are its own, so the chip's test patterns are generated on its
netlist.

==========================  =============  ===================
Figure                      ECO (r36)      revision 1.2 (r42)
==========================  =============  ===================
Setup, slow corner          +66.3 ps       +61.1 ps
Hold, fast corner           +2.7 ps        +2.1 ps
Cells                       90,849         95,149
==========================  =============  ===================

1,250 MHz grade
---------------

The grade (level ``anthurium_irb_fast``, database r43 in ``build/fast/eco``:
the grade's routed layout with one ECO round that buffers a thin input hold path) runs ``core_clk`` at 0.8 ns
on the updated kit. Its ports, modes, chains,
memories and function are those of revision 1.2, and its port budgets are the
released ones in ns, so the stream timing above holds unchanged; the
crossing and reset bound is 0.8 ns.

It does not drop into the released slot. Its first synthesis at 0.8 ns needs
14,017 um2 of cells with scan flops, so at 50% starting utilization and 1.6:1
its die is 381.456 x 239.760 um, 3.7% larger than the released 374.544 x 235.440 um.
The chip gives it a slot of its own: the outline, the pin places and the
reserved M7 tracks are those of its abstract, and its resets stand beside the
streams that they gate (``core_rst_n`` on the south edge on M5,
``noc_rst_n`` on the west edge on M4), not on the north edge. The bump
pattern over it is the chip's checkerboard, as signoff/anthurium_irb_fast.power.toml
lists it; the pooling store is centred between a VDD and a VSS bump row, and
the grid over the pooling and parameter stores is denser than the released
one (runs/fast_floorplan.rst). The chip's grid joins the block's M9 straps as
for the released levels.

The grade gates the clock of every macro, which takes its power at the
benchmark workload to 141.3 mW in r43 (the saving in runs/fast_power.rst). The
die, the pins with their shapes, layers and order, and the reserved M7 tracks are those
of the slot given to the grade, and the grade's layout check compares every
pin of its layout with that pin list (flow/fast/pins_release_1_3.txt, written
by checks/pin_list.py).

``make handoff-fast`` writes its views into ``build/handoff/fast`` from
``build/fast/eco`` (``HANDOFF_FAST`` names another database) with the updated
extraction rules: the same files as the table above, each corner's timing
view in a session of its own, and the mode SDCs from the grade's own mode
files (``constraints/fast``). The build runs the abstract, SDC, view and
derate checks of the other databases on them, and every check passed on the
views of r43.

The grade's scan chains are 32 of 710 to 711 flops, flushed on its routed
netlist, so the chip's test patterns for the grade are its own.
