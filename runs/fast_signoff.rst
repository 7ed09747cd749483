r33: sign-off of the 1,250 MHz grade
====================================

r33 is the grade's routed database: ``make fast-finish
FAST_BUILD=build/fast_g4 NUM_CORES=6`` on the flow of 1b05b57 (grade RTL of
6456e43), the folder then renamed ``build/fast``. It is r32's flow (c55f01d)
with the grade's grid over the parameter and pooling stores, the pooling store
centred between a VDD and a VSS bump row (runs/fast_floorplan.rst) and two
SRAM clock delay stages in place of three (runs/fast_trials.rst, Hold
buffers). From synthesis to the GDS the flow took about 12 minutes on a
shared machine. Then, on the same database:

- ``make fast-checks``: the layout and floorplan check, the cell check and the
  clock check at SS, TT and FF, all passed (run on ``build/fast_g4`` before
  the rename).
- ``make fast-scan-flush SCAN_NETLIST=build/fast/6_final.v
  SCAN_DIR=build/scan_fast``: 32 chains of 710 to 711 flops flushed on the
  routed netlist, SCAN FLUSH PASS.
- ``signoff run signoff/anthurium_irb_fast.toml -j 5 --record``: SIGNOFF PASS,
  28 checks passed, its figures written to runs/signoff.csv (104 minutes
  beside other runs). Excerpt: runs/fast_signoff.txt. Its bench check ran the
  twelve runs at 0.8 ns; the grade's RTL and bench are those of r32, whose
  ``make sim-fast`` gave BENCH PASS in all twelve.
- ``signoff run signoff/anthurium_irb_fast.toml -j 5 --release --out
  build/signoff/anthurium_irb_fast.release``: SIGNOFF PASS, 29 checks passed,
  the record check finding 17 of 17 figures as recorded (103 minutes; started
  before the record run ended, its record check ran after that run had
  written runs/signoff.csv). Excerpt at the end of runs/fast_signoff.txt.
- ``make handoff-fast``: the views in ``build/handoff/fast`` with their
  abstract, SDC, view and derate checks, all passed; clock-to-output ordered
  slow over typical over fast on all 165 arcs.

``make fast-floorplan-picture`` drew r33 as doc/anthurium_irb_fast_floorplan.png
in release 1.3: SRAMs in yellow, standard cells in red, spare clusters ringed
in cyan, M8 and M9 straps in blue and white. The pooling store is the small
macro at the east edge, centred at y = 189.0 um. From release 1.4 on the file
shows r34 (runs/r34_signoff.rst), whose macros stand in the same places.

Against r30
-----------

r30 is the released kit-update ECO at 1,066.7 MHz on the same updated RC,
from the whole sign-off run of a rebuild at 7866e3d (``make -j 2 signoff
SIGNOFF_JOBS=4`` in a clean clone), whose record check found its figures
within 2% of those in runs/signoff.csv. r32 is the grade's previous database,
signed off in release 1.3's first round. Power is the sign-off's workload
power with the macros at their stated power, split by
``flow/power_breakdown.py`` from each run's instance table (r33: the
instance table of ``--only slack,electrical,power,ir`` on the same database,
whose power equals the whole run's).

==============================  ===================  ===================  ===================
figure                          r30 (0.9375 ns)      r32 (0.8 ns)         r33 (0.8 ns)
==============================  ===================  ===================  ===================
setup, SS                       +61.0 ps             +52.1 ps             +42.0 ps
hold, FF                        +4.5 ps              +5.6 ps              +8.9 ps
placed cells                    91,328               97,254               95,669
synthesized cells               64,757               76,997               76,997
hold buffers                    7,810                9,039                7,515
SLVT share of cells             15.5%                9.5%                 8.3%
power at the workload           175.2 mW             207.2 mW             207.0 mW
  macros, Liberty               69.2 mW              80.6 mW              80.6 mW
  macros, stated power added    75.5 mW              88.7 mW              88.7 mW
  registers                     12.1 mW              17.4 mW              17.4 mW
  clock network                 7.5 mW               9.6 mW               9.4 mW
  other logic                   10.5 mW              10.2 mW              10.2 mW
  hold buffers                  0.3 mW               0.5 mW               0.5 mW
  spare cells                   0.2 mW               0.3 mW               0.3 mW
IR drop, VDD                    0.82%                1.61% (pooling       1.19% (row end
                                                     store)               beside weight bank 1)
IR drop, VSS                    2.28%                1.13%                1.11%
wire length                     873,746 um           890,495 um           881,775 um
cell area                       15,004 um2           15,829 um2           15,682 um2
die area                        88,183 um2           91,458 um2           91,458 um2
port register skew              20.6 ps              19.4 ps              15.3 ps
clock-pin slew, TT              39.0 ps              36.3 ps              37.4 ps
layer cycles, workload          65,902               65,924               65,924
==============================  ===================  ===================  ===================

Setup, hold, power, IR, wire length, cell and die area, port skew, slew and
layer cycles are sign-off's figures. The SLVT share is the project's cell
check over the routed DEF. The hold-buffer counts of r32 and r33 are the sums
of the repair's own counts after placement, the tree and global routing (r33:
30, 3,321 and 4,164); r30's is the count kept in runs/r29_spare_cells.rst.
r33's VSS figure is the worst point of its VSS voltage file in the
``--only`` run (7.78 mV at an SRAM clock buffer at the north edge); the
whole run reports the worse rail, VDD. The worst setup endpoint of r33 is a
scan input port path into ``u_lbuf.g_macro[2].u_sram.rdata[34]`` (+42.0 ps);
the worst inside the core is the pointwise requantizer's scale (+49.3 ps).
The worst hold endpoint is a scan shift path into
``u_pointwise.u_squeeze.g_word[7].value_q[3][2]`` at FF (+8.9 ps).

Setup fell by 10 ps from r32 because a scan input port's path now leads the
table: ``scan_in[25]`` to the first flop of its chain, a line bank's read
register, at +42.0 ps, where r32's scan input paths kept +96.0 ps or more
(r32's figures here from the rebuild of r32 in the clean clone at 922b53e,
whose worst setup equals r32's +52.1 ps). The path carries five hold
buffers (``hold18594`` to ``hold18596``, ``hold21040``, ``hold22326``; 0.21 ns
at SS), all put in by the repair at global routing: none is in r33's
``4_cts.odb`` and all five are in its ``5_1_grt.odb``. After routing the path
keeps +73.0 ps of hold at FF in sign-off, where every other scan input's
closest hold path keeps +22.3 ps or more, so the five give more than sign-off
needs. The flow's own view of ``5_1_grt.odb`` (placement estimates, updated RC,
the flow's constraints) reads +77.8 ps of hold at the fast corner alone and
+110.1 ps with both corners loaded. What the repair saw before the buffers went
in was not reproduced, so the cause of the surplus is not known. The arithmetic classes are within 3 ps of
r32's (+49.3 against +52.1 ps). Hold gained 3.3 ps and the hold buffers fell by 1,524
with the SRAMs' clock lead restored; the IR drop on VDD fell from 1.61% to
1.19% with the grid over the stores and the pooling store's move.

Rebuild from a clean checkout
-----------------------------

One ``make -j 2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 NUM_CORES=6`` in
a clean clone at f276dc7 built the grade again beside r29, r30 and r31 and
gave SIGNOFF PASS at all four levels, with the grade at +42.0 ps of setup and
+8.9 ps of hold, 207.0 mW and 95,669 cells, as r33 (excerpt
runs/release_1_3_signoff.txt). Its routed DEF and netlist are r33's byte for
byte; its GDS differs from r33's only in the dates of the library and
structure records (a record-by-record comparison of the two files). The
hand-off views that the make wrote passed their checks. In the same clone
``signoff run signoff/anthurium_irb_fast.toml -j 5 --release`` then passed,
29 checks, the record check finding 17 of 17 figures as recorded.

Open
----

- One control mutant survives in sign-off's mutant check, the reset of the
  activation source's entry count, as in the released levels.
- The grade's SRAM clock tree is one buffer level deeper than r29's
  (runs/fast_trials.rst, Hold buffers); why the tree builder chose the extra
  level was not found. Two delay stages in place of three restore the lead.
- Why the repair at global routing put five hold buffers on ``scan_in[25]``'s
  path, which then keeps +73.0 ps of hold at FF where the repair aims at 10 ps
  beyond the uncertainty, was not found.
- The grade's locked limits hold no die-area goal.
