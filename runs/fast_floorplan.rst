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

Measured on r33 by the layout check (``make fast-checks``): core 377.14 x
235.44 um (1.602:1), 49.3% utilization at the floorplan (14,041 um2 of cells
with scan flops), 51.2% after placement (51.4% in r32).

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

The arrangement follows the data flow, unit by unit, and was measured again
for the grade's timing on r33 with ``make fast-macro-paths``, which reads the
routed database at SS with its extracted parasitics and lists for each macro
the registers that its read data reach and those that drive its inputs, one
register further on and back, how far they stand from its pin edge and the
worst setup slack of each hop, and the hold buffers in front of its inputs.
The units' centres come from the same report.

- NoC side (west): the ingress (centre x 51, y 76 um) sits beside the
  ``noc_*`` pins on the west edge, the clock-crossing FIFO (131, 56) and the
  decoder (156, 82) east of it between the two groups of weight banks. The
  decoder writes the weight banks, the parameter store and the line and frame
  buffers' configuration.
- Weight banks (middle row): each bank's read data go to the pointwise
  parameters (432 registers) and to its 128 operand registers in the MAC
  array, which fills the south band between x 135 and 254 um (centre 202,
  40). The even banks stand west of the array with their pins facing east, the
  odd ones east of it facing west, so that each bank's read registers sit in
  the channel on the array's side.
- Frame and line buffers and the stores (north row): the frame banks feed the
  depthwise frame writer and the activation source, the line banks the
  depthwise lanes (centre 303, 137), and the parameter store's reads go to 897
  depthwise registers; the pooling store sits at the east end beside the
  parameter store, whose channel its pins face.
- Activation streams, requantizer and packer in the south band, beside the
  ``act_*`` pins.

r33 (``make fast-macro-paths``; distances from the macro's pin edge to the
registers' centres, mean/max; slack at SS in the functional mode, as the
flow's own timing of the routed layout reads it):

===============================  ==========  ==========  =============  ==========  =============  =========
macro                            read hop    read hop    next hop:      write hop   prior hop      hold
                                 (um)        slack (ps)  um; slack      slack (ps)  (ps)           buffers
===============================  ==========  ==========  =============  ==========  =============  =========
frame banks 0 to 7               5 to 37     +530..+555  32..104;       +347..+393  +98..+173      0..111
                                 mean                    +102..+263
line banks 0 to 3                19 to 39    +536..+552  54..74;        +356..+370  +81..+149      1..5
                                                         +95..+373
parameter store                  11          +503        75; +242       +296        +80 (decoder,  0
                                                                                    240 um away)
pooling store                    27          +531        104; +93       +287        +151           1
weight banks 0, 2, 4, 6 (west)   6 to 53     +524..+559  53..115;       +329..+380  +81..+153      1..110
                                                         +121..+330
weight banks 1, 3, 5, 7 (east)   7 to 70     +536..+560  108..200;      +291..+384  +91..+141      6..117
                                                         +157..+228
===============================  ==========  ==========  =============  ==========  =============  =========

What the figures say about each place:

- The macro's own read and write paths are not what binds: reads keep +503 ps
  or more and writes +287 ps or more, at the typical-only SRAM views, so the
  0.53 ns that the plan left for wire and the register beside the macro is
  an estimate that holds with room.
- The hop after a read and the hop before a write are the ones that grow with
  distance: the outer east banks' next hop is 168 to 200 um long (weight banks
  5 and 7) against 53 to 54 um for weight banks 4 and 6, next to the array, and the parameter
  store's writes come from the decoder 240 um away. Their slack is still +80
  ps or more, twice the 40 ps that the repair aims at, while the grade's worst
  endpoints are a scan input port path (+42.0 ps, into a line bank's read
  register) and arithmetic inside the units (from +49.3 ps, the pointwise
  requantizer's scale), in r33's sign-off timing table. So
  no bank was moved for timing: moving the east banks nearer to the array
  would take the middle row's channels that the array's and the decoder's
  logic fill, and the parameter store nearer to the decoder would move it away
  from the 897 depthwise registers that read it every step, against 420 write
  registers used while a layer loads.
- The products and broadcast nets lie inside the MAC array and the depthwise
  lanes, whose operand registers the RTL keeps where they were, so that a
  weight reaches the multiplier at most four cycles after its bank read; the
  array keeps the south band between the two groups of banks.
- The pooling store moved for the drop (next section), 12.6 um lower on the
  same east edge; its paths keep +93 ps or more.

Grid
----

Power run
~~~~~~~~~

``make fast-grid-power`` runs the placed grade after the clock tree (the
synthesized netlist with scan, spares and the tree, so that clock gates drive
their buffers and not whole banks) at TT, with the wires' parasitics
estimated from the placement on the updated RC and without vectors: every
net toggles 0.1 times a clock period at 0.8 ns, the clocks twice. It adds the
stated macro power of the level's limits (4.11 mW an SRAM, 2.35 mW the
register file) to the macros' Liberty power, and ``flow/fast/grid_target.py``
gives the densities and the target. On r32's tree-stage database:

- 152.5 mW of Liberty power (the sign-off workload gives 118 mW outside the
  stated macro power), 88.7 mW stated, 241 mW in all, 344 mA a rail;
- the pooling store 9.22 mW (6.87 + 2.35) over 281 um2, 32.8 W/mm2; each
  SRAM, the parameter store among them, about 7.6 mW over 1,404 um2, 5.4
  W/mm2; logic 0.82 W/mm2 on average in 21.6 x 25.2 um tiles (a quarter of
  one net's bump cell), 3.6 W/mm2 in the densest tile, in the MAC array.

The pooling store is six times as dense as an SRAM and nine times the densest
logic, and the parameter store beside it is the next macro in the same north-
east corner; the drop map of r32's sign-off put the whole core under 6.8 mV
but for the pooling store (11.3 mV VDD).

Target
~~~~~~

At most 1.25% static drop on each rail at sign-off (8.75 mV), half of the 2.5%
limit, the share of a supply budget that static drop usually takes, leaving
the rest to dynamic drop, which sign-off does not judge. r32 met it on VSS
(1.13%) and missed it on VDD at the pooling store (1.61%).

r32's sign-off currents (``ir/VDD.current.csv``, over the store and 5 um round
it) showed where the store's 13 mA pass: 46 M5 to M6 vias carried 13.3 mA (up
to 0.6 mA each through 11.8 ohm a cut) and 158 M6 to M8 landings 12.1 mA (up
to 0.17 mA each through two single cuts of 8.2 ohm); the M4 to M5 vias (332)
and the store's own M5 grid carried it at far lower density.

Design
~~~~~~

The grade's grid (flow/fast/pdn.tcl, flow/fast/pdn_landings.tcl) is the
released one with three changes over the two stores, each with a margin of
5 um:

- the parameter store gets an M5 grid of its own as the pooling store has, a
  strap of each net every 1.08 um over its M4 bars, in place of the core's
  one or two straps a net over its 16.72 um;
- inside each M8 strap over the stores, two more M6 straps of its net, 0.36
  um above and below the core's M6 strap, joined to every M5 strap of the net
  that crosses them (51 straps and 621 M5 to M6 vias in r33);
- a landing on the first free M7 track after every reserved track, on all
  three M6 straps, in place of every third of those tracks on one (9,576
  landings added; none on a reserved track, which the layout check confirms).

M7 carries only landings, M8 and M9 only power, and signals keep M1 to M7
with the reservation. The pooling store also moves (``flow/fast/macros.tcl``):
centred at y = 189.0 um, midway between the VDD bump row at 176.4 um and the
VSS row at 201.6 um, 12.6 um from a row of each net, where r32 had it on the
VSS row and 25.2 um from both VDD rows.

Drop before and after
~~~~~~~~~~~~~~~~~~~~~

Worst static drop by rail over each store with a margin of 5 um, and over the
whole core. The tree-stage rows are the power run above (vectorless); the
sign-off rows are sign-off's IR check on the routed layout at the workload
with the bumps as sources (r32: ``signoff run ... --only power,ir`` on a
rebuild of r32 that equals its recorded figures; r33: ``--only
slack,electrical,power,ir``, then the whole run). Per-store figures come from
each run's voltage files.

====================  ============  ============  ============  ===========================================
run                   pooling       parameter     whole core    worst place in the core
                      store         store         VDD / VSS
                      VDD / VSS     VDD / VSS
====================  ============  ============  ============  ===========================================
r32, tree stage       1.61 / 1.51%  0.81 / 0.92%  1.74 / 1.82%  clock buffers at row ends beside macros
g3 (grid only), tree  1.41 / 1.47%  0.89 / 0.87%  1.57 / 1.54%  the same kind
r33, tree stage       1.28 / 1.01%  0.68 / 0.76%  1.66 / 1.68%  the same kind
r32, sign-off         1.61 / 1.13%  0.70 / 0.72%  1.61 / 1.13%  the pooling store on both rails
r33, sign-off         1.06 / 0.73%  0.54 / 0.61%  1.19 / 1.11%  VDD: a clock buffer at a row end beside
                                                                weight bank 1 (8.35 mV); VSS: an SRAM
                                                                clock buffer at the north edge (7.78 mV)
====================  ============  ============  ============  ===========================================

Both rails of r33 are within the target at sign-off, and the pooling store is
no longer the worst place: its VDD drop fell from 11.3 to 7.4 mV and its VSS
drop from 7.9 to 5.1 mV. Without vectors the power run puts 0.1 activity on
every net, which weighs clock buffers at row ends beside macros above the
stores; at the workload the worst of those read 8.35 mV, within the target.
The flow's own drop analysis and sign-off's agree at the pooling store of r32
(11.28 and 11.3 mV VDD) but use their own resistances, so only sign-off's
figures are compared with the limit.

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
Counting rows by height, r33 reserves 82 sites and adds 6 clusters (r32: 82
and 7); its 88 clusters hold 1,408 spares, 1.50% of 94,173 logic cells, and
the farthest logic cell is 25.2 um from a cluster's centre (layout check of
r33).
