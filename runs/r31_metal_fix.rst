r31: revision 1.2 as a metal-only fix of r30
=============================================

Revision 1.2 of the specification makes the decoder report two kinds of lost
data on ``status_error``: a header ahead of the expected sequence number, and a
WEIGHTS, LATE or DWPARAM beat dropped past the end of the banks or the
parameter store. r31 puts that change on r30, the kit-update database of
release 1.1, with wiring and vias only. The reason for the change and its
cases are in runs/revision_1_2_bench.rst.

The trials below were built in the main checkout on an r30 rebuilt at 7eea501
(flow and RTL as 6fb6458, the same r30 figures). The committed flow then built
r29, r30 and r31 in one ``make -j 2 signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=7`` in a clean clone at 51a56d3, whose figures are the ones under
Sign-off. The fix in that clone used the same 13 spares and touched the same 31
nets as in the trials.

The patch
---------

The RTL stays frozen at ab7247f. The change is eco/revision_1_2.patch, 12
lines added and 2 changed in ``anthurium_decoder``: a signal ``ahead`` (a number
is expected and bit 15 of ``expected - header_seq`` is set), a signal
``past_end_error`` (a bank beat with ``write_word[16:10]`` nonzero or a
parameter-store beat with ``write_word[16:8]`` nonzero), ``ahead`` in the value
that ``packet_error`` takes at the decision, so that a CONFIG ahead of the
number does not clear the flag, and both in the set term of ``status_error``.
``make patched-rtl`` applies it to a copy in build/metal_eco/rtl, which is the
design of the level ``anthurium_irb_metal_eco``
(designs/anthurium_irb_metal_eco.json).

Deriving the edits
------------------

The patched RTL went through the flow's synthesis script (64,814 cells). We then
compared the two netlists by signatures: ``flow/metal_eco/match_nets.py`` cuts
both at registers, macros and ports, gives each cut point the same 2,048 random
values in both (each bus sparse in a third of the patterns and dense in
another, so that wide compares take both values), and evaluates every net from
the cells' Liberty functions. The D inputs of 20,693 of the 20,695 registers
agree, and only ``u_decoder.status_error`` and ``u_decoder.packet_error``
differ. For both, the new D equals the old D or a new term, and the terms
could be built from nets that the routed netlist already has:

============  ===============================================  ============
net           function                                         driver
============  ===============================================  ============
``_056550_``  borrow into bit 15 of ``expected - header_seq``  ``_102019_``
``_037738_``  ``expected[15]`` against ``header_seq[15]``      ``_084593_``
``_020356_``  QN of ``expected_valid``                         register
``_064193_``  ``!(rst_n & decide_apply)``                      ``_108719_``
``_069860_``  ``beat_take`` for a bank or store sink           ``_113724_``
``_055916_``  ``rst_n & noc_rst_n``                            ``_101448_``
``_036502_``  ``sink[0]``                                      ``_083438_``
``_036503_``  ``sink[1]``                                      ``_083439_``
``_019499_``  QN of ``sink[2]``                                register
``_010321_``  QN of ``write_word[8]``                          register
``_010322_``  QN of ``write_word[9]``                          register
``_054556_``  ``write_word[16:10] != 0``                       ``_100229_``
``_069921_``  old D of ``packet_error``                        ``_113784_``
``_069928_``  enable of ``status_error``                       ``_113791_``
``_069929_``  inverse of that enable                           ``_113792_``
============  ===============================================  ============

Bit 15 of the distance exists only as the XOR of its last two terms, beside the
expected number's registers at y = 25 um, 93 um below the error registers. The
fix rebuilds it there and sends one net up. The past-end term factors as
``beat_take & sink[1] & !sink[2] & (write_word[16:10] != 0 | sink[0] &
(write_word[9] | write_word[8]))``. Either new error implies ``rst_n`` and a
step other than CHECK, in which the AO32 that drives ``status_error`` already
gives 1 when its enable is high, so the new errors join that enable rather
than the register's D. The signature comparison of the fix's netlist against
the patched synthesis passes for both registers, and the sign-off command's
equivalence check proves it (below).

flow/metal_eco/patch.tcl holds the edits, each ``wire_pin`` a pin moved onto a
net with a comment. A gate takes the nearest free spare of its function to the
cells that it joins, the gates on the slowest path first, and an OAI22 with
paired inputs serves as a third NAND2 in cluster 17.

Spares used
-----------

Thirteen spares of three clusters, no flop. Distance is from the spare's origin
to the farthest cell that it joins (drivers of its inputs, loads of its
output), counted between spares where a spare joins only spares.

==============  =========  =======  =============================================  ========
spare           master     cluster  joins                                          farthest
==============  =========  =======  =============================================  ========
spare_20_xnor0  XNOR2x1_R  20       ``_084593_``, ``_102019_``                     13.4 um
spare_20_nor0   NOR2x1_R   20       ``expected_valid``                             7.4 um
spare_20_inv0   INVx2_R    20       spare_20_nor0, spare_18_nor0                   114.0 um
spare_18_nor0   NOR2x1_R   18       ``_108719_``                                   23.7 um
spare_18_nor1   NOR2x1_R   18       ``_113784_``                                   17.8 um
spare_18_inv0   INVx2_R    18       ``packet_error``                               18.2 um
spare_18_aoi0   AOI22x1_R  18       spare_17_nor0, spare_17_ao0, spare_18_nor0     34.1 um
spare_18_nand1  NAND2x1_R  18       ``_113792_``, ``_113793_``                     18.8 um
spare_17_oai0   OAI22x1_R  17       ``write_word[8]``, ``write_word[9]``           10.4 um
spare_17_ao0    AO22x1_R   17       ``_100229_``, ``_083438_``                     11.9 um
spare_17_nand1  NAND2x1_R  17       ``_113724_``, ``_101448_``                     16.5 um
spare_17_nand0  NAND2x1_R  17       ``sink[2]``, ``_083439_``                      13.1 um
spare_17_nor0   NOR2x1_R   17       spare_17_nand0, spare_17_nand1, spare_18_aoi0  34.0 um
==============  =========  =======  =============================================  ========

The 114 um of spare_20_inv0 is the climb from the sequence compare to the error
registers, which no cluster nearer to both could save. The fix needs no flop,
so no chain changes. The procedure for a used spare flop in the specification
(clock, SI from the chain flop before it, SE) stays untried.

Routing
-------

The first trial routed the touched nets in place, with ``global_route
-start_incremental``, the edits, ``odb::dbWire_destroy`` on each touched net,
``-end_incremental`` and ``detailed_route``. It routed clean in 4 s, but the
router also moved 161 nets that the fix does not touch (a jog of an M7 segment,
for example). The committed flow therefore holds them as the sign-off
command's closing notes describe: patch.tcl makes the edits and removes the
touched nets' wires, ``flow/metal_eco/hold_nets.py`` writes a scratch DEF in
which every other net is special wiring (its wires and vias as fixed shapes),
``flow/metal_eco/route.tcl`` routes the 31 touched nets there, and hold_nets.py
splices their wiring back into the patched DEF. Every other net keeps its r30
wiring exactly. The router reached 0 violations in its third optimization pass,
and ``check_antennas`` found none.

With M7 as the top layer the climb used M6 and M7, so the route is held to M4
(``METAL_TOP_LAYER``). M3 carries the 93 um upright run. 31 nets were touched:
18 existing nets, whose pins changed (15 gained a spare input, the old D of
``packet_error`` lost the register, the enable ``_069928_`` lost the AO32, and
the three tie nets lost 30 inputs), and 13 new ones. They hold 480.5 um more
wire than before, 125.3 um of it on the climb (``eco_ahead_n``).

Masks
-----

``make mask-compare`` compares the GDS of r30 and of the fix layer by layer
(flat XOR in 10 um tiles, 44 layers, 117 s). Six masks change, all between the
spares and the decoder (x 148.8 to 162.4 um, y 20.9 to 135.4 um)::

  changed M2 drawing (20/0): 0.7785 um2 in 192 pieces, 0 texts, within (148.819 20.898) (162.338 135.432); allowed
  changed V1 drawing (21/0): 0.0496 um2 in 153 pieces, 0 texts, within (148.842 20.898) (162.036 135.234); allowed
  changed V2 drawing (25/0): 0.0894 um2 in 276 pieces, 0 texts, within (148.824 20.898) (162.306 135.432); allowed
  changed M3 drawing (30/0): 7.5942 um2 in 298 pieces, 0 texts, within (148.824 20.875) (162.414 135.440); allowed
  changed M4 drawing (40/0): 4.2068 um2 in 156 pieces, 0 texts, within (148.885 20.880) (162.425 135.432); allowed
  changed V3 drawing (35/0): 0.1313 um2 in 304 pieces, 0 texts, within (148.896 20.880) (162.414 135.432); allowed
  PASS no layer changed outside M1 to M7 and V1 to V6: none
  mask comparison passed: 6 masks changed, listed in /work/main/build/metal_eco/masks.txt

The fix therefore needs new masks for V1, M2, V2, M3, V3 and M4. M1 and
everything from V4 up, and every base layer, are unchanged. ``make
mask-compare-bad`` shows the comparison failing on a copy of r30 with one cell
moved by a site (V0 and the cell layers), and passing with no mask on r30
against itself.

Timing
------

Each step of the mapping was judged with the flow's own timing at the updated
RC (``make metal-timing``, setup at SS and hold at FF through the joined nets):

==============================================================  ===========  ==================
mapping                                                         worst setup  where
==============================================================  ===========  ==================
NOR2x1 drives the climb, AOI22 and NAND2 after each old D       -66.8 ps     ``status_error``
BUFx2 drives the climb, two gates after the old D in two        -117.8 ps    ``status_error``
clusters
INVx2 drives the climb, one AO22 after the old D                -17.7 ps     ``status_error``
new errors join the AO32's enable (NAND2 of the inverses)       +14.6 ps     ``packet_error``
and ``packet_error`` by NOR2 and INVx2 (committed)              +23.9 ps     both registers
==============================================================  ===========  ==================

The old D of ``status_error`` arrives late through the sequence compare, and
every gate after it, with a spare 18 um away and back, cost 60 to 90 ps. Joining
the enable instead takes the new term ahead of the last AO32.

Before (r30) and after, from the flow's timing at the updated RC:

==========================================  ===============  ==============
path                                        r30              r31
==========================================  ===============  ==============
setup to ``status_error`` at SS             +139.3 ps        +23.9 ps
setup to ``packet_error`` at SS             +160.9 ps        +24.4 ps
hold to ``status_error`` at FF              +45.8 ps         +46.2 ps
hold to ``packet_error`` at FF              +36.5 ps         +74.4 ps
setup through the borrow ``_056550_`` (SS)  +134.0 ps        +23.9 ps
worst setup of the design (SS)              +50.7 ps         +23.9 ps
worst hold of the design (FF)               +5.3 ps          +3.8 ps
==========================================  ===============  ==============

Sign-off
--------

In the clean clone at 51a56d3, the whole sign-off run of
``anthurium_irb_metal_eco`` with ``--record`` gave SIGNOFF PASS (29 checks
passed) with the figures below, against r30's run of release 1.1, and then
``signoff run --release`` passed as well (30 checks, the record check finding
17 of 17 figures as recorded). r29 and r30 were
rebuilt in the same make with the figures of release 1.1. runs/r31_signoff.txt
has an excerpt of the three runs. Sign-off's own timing gives more setup margin on the error
registers than the flow's, and the worst setup path of r31 now ends at them::

  0.0538 Endpoint: u_decoder.status_error$_DFFE_PP_
  0.0539 Endpoint: u_decoder.packet_error$_DFFE_PP_
  0.0610 Endpoint: u_decoder.line_words[10]$_DFFE_PP_

====================================  =================  ==========
figure                                r30 (release 1.1)  r31
====================================  =================  ==========
setup, slow corner                    +61.0 ps           +53.8 ps
hold, fast corner                     +4.5 ps            +4.5 ps
cell area                             15,004 um2         15,004 um2
power, workload                       175.2 mW           175.2 mW
wire length                           873,746 um         874,226 um
synthesized cells                     64,757             64,792
cells added, removed, resized, moved  (ECO of r29)       0, 0, 0, 0
nets rerouted                         (ECO of r29)       31
====================================  =================  ==========

The frozen check against r30 found 0 changes in base layers (the same cells in
the same places, fill too), ports, pins, pin order, outline, M8 and M9. The
equivalence check of the routed netlist with the patched synthesis is a full
proof. The RTL check against the patched RTL leaves 974 of 65,288 compare
points (the decoder's multiplied word counts among them) to 20,000 random
cycles, as the release 1.1 runs do.

Checks
------

The same ``make -j 2 signoff`` in the clean clone ran these checks on r31 before
its sign-off, and they passed:

* ``make metal-check``: the layout check names the 13 used spares with master
  and cluster and counts the 1,171 unused ones, every one still on its tie cell
  with its output open, and the component check finds all 284,950 components
  of r30 with their master, place and orientation (the 13 used spares as
  well). Macros, pins and the VDD and VSS wiring equal r30, and no banned cell
  is left.
* ``make metal-match``: the D input of every one of the 20,695 registers of
  r31's netlist equals the patched synthesis on 2,048 random patterns, and
  ``make metal-match-bad`` shows the two error registers differing on r30's.
* ``make mask-compare``, with the six masks above. ``make mask-compare-bad`` and
  ``make metal-check-bad`` ran in the main checkout on the same r30, and CI runs
  ``metal-check-bad`` on the placed layout.
* ``make scan-flush`` on r31's netlist: the 32 chains of r30, 646 to 647 flops,
  traced and flushed.
* ``make sim-revision``: the revision 1.2 bench passes every run on the
  patched RTL in four-state simulation. ``make revision-check``, in CI at
  5b4ee07, also ran it on the release 1.1 RTL, which misses exactly its 42
  listed checks (runs/revision_1_2_bench.rst).
* ``make handoff``: the views of r31 with their checks, the derate comparison
  included, in build/handoff/metal_eco, beside those of r29 and r30.

The picture shows the fix's wiring (red added, orange removed) over the cell
outlines, with the used spares in blue, from the sequence compare at the
bottom to the error registers at the top (``make metal-picture``).

.. image:: ../doc/anthurium_irb_metal_fix.png

DRC coverage of the fix
-----------------------

The deck runs on 183 of the die's 912 windows, a draw that ``--seed`` changes.
``make fix-windows`` (flow/metal_eco/fix_windows.py) lists the 17 windows of
the 38 x 24 grid that hold the fix's added or removed wiring or a used spare
(columns c15 and c16, rows r2 to r13), and compares them with the windows
that each DRC run drew, found from its clips. The runs were made on r31 as
rebuilt from a clean clone at 7866e3d, each as ``signoff run
signoff/anthurium_irb_metal_eco.toml --only drc --seed N --out
build/signoff/r31_drc_seedN -j 3``, beside the whole run of the level:

==============  ======  ================================================  =======
run             drc     changed windows drawn                             markers
==============  ======  ================================================  =======
whole run       pass    c15r3 c15r4 c15r5 c15r7 c15r8 c15r9 c15r10        0
(no seed)               c15r12 c15r13 c16r2 c16r10 (11)
seed 1          pass    c15r3 c15r4 c15r7 c15r8 c15r9 c15r10 c15r11       0
                        c15r12 c15r13 c16r2 c16r10 c16r12 (12)
seed 2          pass    c15r2 c15r4 c15r5 c15r6 c15r7 c15r8 c15r9         0
                        c15r10 c15r11 c15r13 c16r2 c16r10 c16r11
                        c16r12 c16r13 (15)
==============  ======  ================================================  =======

Together the three runs drew all 17 windows (``make fix-windows`` with the
three folders: "union: 17 of 17 changed windows drawn"), and no judged marker
lay in any of them, so the fix has no marker to mend. Markers of the rules
that stock blocks break too, which sign-off does not judge, lie in the
changed windows as elsewhere (7,175, 7,359 and 8,920 in the three runs); 5,
6 and 5 of them, all M4.S.5, touch the fix's added M4 wiring. Whether r30
shows that stock rule at the same places of its own wiring was not compared.
With the three folders the check prints no failure and exits 0.

Open
----

* Setup to the two error registers is +53.8 ps at sign-off, the smallest
  margin of r31, because the spares stand 18 um from them. The flow's timing
  puts the loss at about 115 ps (from +139.3 and +160.9 ps to +23.9 and +24.4
  ps); sign-off's figure for them in r30 was not read.
* Stock-rule markers (M4.S.5) touch the fix's added M4 wiring; sign-off does
  not judge that rule, and r30 was not compared at the same places.
* No spare flop was used, so the chain procedure for one stays untried.
* The used spares' distances come from their origins, not their pins.
* RV-8 of the design review stays open: revision 1.2 keeps the clearing rule.
