r28: the kit-update ECO on the frozen database
==============================================

r28 is ``make kit-update`` and ``make eco`` at eight threads on r27, the frozen
database, in the same clean clone at d454d05. The kit script found 23 banned
cells in the installed Liberty (every FAx1 and HAxp5 flavor and the SLVT
flops), and the RC script wrote the extraction rules and layer RC with M2 to
M5 at 1.10 and M6 and M7 at 1.06 of the kit's capacitance. The ECO is one round
(``flow/eco/round.tcl``), which took 54 s and 3.5 GB, and the whole ``make
eco`` took 2 min 55 s.

Round
-----

Slack in the round comes from the router's own extraction with the updated
rules, and after the kit edits from global-route estimates::

  eco start, extracted: setup WNS 55.5 ps, TNS 0.0 ps (slow), hold WNS 25.7 ps (slow), 2.5 ps (fast)
  eco: 56 flops swapped to their LVT twins
  eco: 4211 adders replaced by 12630 gates
  eco: legalized 12630 cells, 74836 held in place
  eco after the kit edits: setup WNS -49.9 ps, TNS -224.4 ps (slow), hold WNS 22.8 ps (slow), 6.2 ps (fast)
  eco: legalized 14334 cells, 74836 held in place
  eco: 24533 nets to route again, 0 of them still wired
  eco after repair: setup WNS 52.0 ps, TNS 0.0 ps (slow), hold WNS 30.7 ps (slow), 11.5 ps (fast)
  eco: banned cells left 0
  eco: SLVT 9103 of 89170 cells, 10.2%
  eco after the route, extracted: setup WNS 48.4 ps, TNS 0.0 ps (slow), hold WNS 26.5 ps (slow), 10.6 ps (fast)

At the new RC the frozen layout starts at +55.5 ps of setup by the router's
extraction, against +65.3 ps at sign-off of r27 on the old rules. The two
extractions differ, so the share of the RC alone was not separated. Each full
adder became an XOR2 for the half sum, an AOI22 for the inverted carry and an
XNOR2 for the inverted sum, with the input of least slack taken last, so that
it passes one gate to either output. The products' ripple paths were then
50 ps short. Repair closed them with Vt swaps, pin swaps and 158 buffers on
the new cells alone, since every cell of the frozen layout is locked while
repair and legalization run. Hold repair added 1,553 buffers, and repair of
slew and load 8. Detailed routing of the touched nets ended with no violation.

The SLVT flops had LVT twins of the same footprint, so each swap kept its
wires. Registers keep their names and places.

Checks
------

``make eco-check`` compares the ECO DEF with the frozen one::

  PASS no banned cell remains (0 of 284351 components against 23 banned cells)
  PASS macro placement equals the frozen database (22 macros)
  PASS block pins equal the frozen database (466 pins)
  PASS VDD special wiring equals the frozen database (145046 segments)
  PASS VSS special wiring equals the frozen database (145134 segments)
  PASS vias of the special wiring defined as in the frozen database (13 in the DEF, the rest from the LEF)

``make eco-timing`` times each mode in a session of one corner on the
extracted ECO database:

=============  ==================  ==============  =========================
Mode           Setup, slow corner  Hold, fast      Worst clock-pin slew, TT
=============  ==================  ==============  =========================
func           +48.4 ps            +10.6 ps        41.6 ps
scan_shift     +442.2 ps           +10.6 ps
scan_capture   +48.4 ps            +10.6 ps
=============  ==================  ==============  =========================

Trials on r19
-------------

The round was developed on r19, the database of the previous flow, where
three versions were signed off for slack, clocks and electrical only:

- Repair with options that only the team's router has, which hold repair to
  missed endpoints and keep cells in place, added fewer than 100 hold
  buffers, but left +1.5 ps of hold at the fast corner on input port paths.
  Those options cannot stand in the layout scripts, so the round uses
  OpenROAD's options only, whose hold repair pads beyond the missed
  endpoints.
- A second round added 3,462 more hold buffers and changed no slack, so the
  ECO keeps one round.
- Without locking, repair moved 32 frozen cells that it had not resized.

The last version gave +70.9 ps of setup and +9.7 ps of hold at sign-off on
r19.

Sign-off
--------

The whole sign-off run of the level ``anthurium_irb_eco`` with ``--record``
gave SIGNOFF PASS with 29 checks passed and five not applicable
(``runs/r28_signoff.txt``). Every corner extracts with the updated rules. The
first attempt, on an ECO whose XOR cells bore the names of their half-sum
nets, stopped in every check that reads the netlist, since a Verilog reader
takes the two for one name declared twice, and the parasitics check found
4,211 nets with partial parasitics. The cells were renamed (d454d05) and the
ECO and its sign-off run again.

=============================  ===============  ===============
Figure                         r27 (frozen)     r28 (ECO)
=============================  ===============  ===============
Setup, slow corner             +65.3 ps         +57.2 ps
Hold, fast corner              +1.1 ps          +9.8 ps
Column product, setup          +65.3 ps         +68.7 ps
Depthwise product, setup       +72.9 ps         +70.4 ps
Weight broadcast, setup        +525.9 ps        +508.4 ps
Activation broadcast, setup    +645.4 ps        +640.0 ps
Worst clock-pin slew, TT       36.1 ps          37.3 ps
Static IR drop, VDD / VSS      0.82% / 2.27%    0.82% / 2.27%
Power, workload, TT            170.1 mW         173.3 mW
Cell area                      13,342 um2       14,696 um2
Cells                          79,047           89,170
SLVT share                     9.3%             10.2%
Full adders, SLVT flops        4,211, 56        0, 0
=============================  ===============  ===============

The products came out of repair with slightly more slack than in the frozen
database, and the worst path is now a decoder count into ``frame_pixels``
(+57.2 ps). The frozen check found no change in ports, pins, pin order, outline
or the M8 and M9 supply layers, and the equivalence check proved all 20,700
registers' next states equal to the synthesized netlist. The scan flush and
the layout check passed on the ECO netlist and DEF.
