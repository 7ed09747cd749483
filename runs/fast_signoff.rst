r32: sign-off of the 1,250 MHz grade
====================================

r32 is the grade's routed database: ``make fast-finish`` at c55f01d (grade RTL
of 6456e43, flow of c55f01d, NUM_CORES=8) into ``build/fast``. From synthesis
to the GDS the flow took about 8 minutes. Then, on the same database:

- ``make fast-checks``: the layout and floorplan check, the cell check and the
  clock check at SS, TT and FF, all passed.
- ``make fast-scan-flush SCAN_NETLIST=build/fast/6_final.v
  SCAN_DIR=build/scan_fast``: 32 chains of 710 to 711 flops flushed on the
  routed netlist, SCAN FLUSH PASS.
- ``make sim-fast``: all twelve bench runs in BENCH PASS at 0.8 ns, workload
  65,924 layer cycles.
- ``signoff run signoff/anthurium_irb_fast.toml -j 6 --record``: SIGNOFF PASS,
  28 checks passed, 15 figures written to runs/signoff.csv. Excerpt:
  runs/fast_signoff.txt.
- ``signoff run signoff/anthurium_irb_fast.toml -j 4 --release --out
  build/signoff/anthurium_irb_fast.release``: SIGNOFF PASS, 29 checks passed,
  the record check finding 17 of 17 figures as recorded.
- ``make handoff-fast``: the views in ``build/handoff/fast`` with their
  abstract, SDC, view and derate checks, all passed.

.. image:: ../doc/anthurium_irb_fast_floorplan.png

The picture is r32 drawn by ``make fast-floorplan-picture``: SRAMs in yellow,
standard cells in red, spare clusters ringed in cyan, M8 and M9 straps in blue
and white. The pooling store is the small macro at the east edge, on the VSS
bump row at y = 201.6 um.

Against r30
-----------

r30 is the released kit-update ECO at 1,066.7 MHz on the same updated RC,
from the whole sign-off run of a rebuild at 7866e3d (``make -j 2 signoff
SIGNOFF_JOBS=4`` in a clean clone), whose record check found its figures
within 2% of those in runs/signoff.csv. Power is the
sign-off's workload power with the macros at their stated power, split by
``flow/power_breakdown.py`` from each run's instance table.

==============================  ===================  ===================
figure                          r30 (0.9375 ns)      r32 (0.8 ns)
==============================  ===================  ===================
setup, SS                       +61.0 ps             +52.1 ps
hold, FF                        +4.5 ps              +5.6 ps
placed cells                    91,328               97,254
synthesized cells               64,757               76,997
hold buffers                    7,810                9,039
SLVT share of cells             15.5%                9.5%
power at the workload           175.2 mW             207.2 mW
  macros, Liberty               69.2 mW              80.6 mW
  macros, stated power added    75.5 mW              88.7 mW
  registers                     12.1 mW              17.4 mW
  clock network                 7.5 mW               9.6 mW
  other logic                   10.5 mW              10.2 mW
  hold buffers                  0.3 mW               0.5 mW
  spare cells                   0.2 mW               0.3 mW
IR drop, VDD                    0.82%                1.61% (pooling store)
IR drop, VSS                    2.28%                1.13%
wire length                     873,746 um           890,495 um
cell area                       15,004 um2           15,829 um2
die area                        88,183 um2           91,458 um2
port register skew              20.6 ps              19.4 ps
clock-pin slew, TT              39.0 ps              36.3 ps
layer cycles, workload          65,902               65,924
==============================  ===================  ===================

Setup, hold, power, IR, wire length, cell and die area, port skew, slew and
layer cycles are sign-off's figures. The SLVT share is the project's cell
check over the routed DEF. The hold-buffer count of r32 is the sum of the
repair's own counts after placement, the tree and global routing (41, 4,469
and 4,529); r30's is the count kept in runs/r29_spare_cells.rst. The worst
setup endpoint of r32 is ``u_scale.product_q[47]`` in the pointwise
requantizer, and the worst hold endpoint is ``u_ingress.skid_data[118]``, a
NoC input path, at FF.

The VSS drop fell from 2.66% in trial 1b to 1.13% with the pooling store on a
VSS bump row, and VDD's worst point moved to the store, which now lies between
two VDD bump rows 25 um from each (1.61%). Both rails are under 2.5%.

Open
----

- Hold buffers: 9,039, 16% more than r29 and 51% more than r27. The cause was
  not traced (runs/fast_trials.rst).
- One control mutant survives in sign-off's mutant check, the reset of the
  activation source's entry count, as in the released levels.
- The grid is the released one; no power run of the synthesized grade set a
  grid target before layout, and the drop was judged on the routed database.
- The macro arrangement is the released one with the pooling store moved;
  it was not re-derived bank by bank for the grade.
