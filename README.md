# Anthurium-IRB

Anthurium-IRB is the squeeze-excitation inverted-residual engine of a mobile NPU.
It runs one layer per pass: a 1x1 expansion with hard-swish on a 32-column MAC
array, a 16-lane 3x3 depthwise convolution into a packed frame buffer with
global pooling, two squeeze-excitation fully connected layers, a per-channel
gate, and the 1x1 projection with the residual add. Activations and weights are
INT8. The block is implemented flat on ASAP7 at 1,066.7 MHz with 21
256x128 SRAMs and one 128x64 register file. Its streams are 128-bit AXI4-Stream:
activations on the core clock, weights and configuration packets from the NoC
on an asynchronous 800 MHz clock.

![Floorplan of the routed layout: SRAMs in yellow, standard cells in red, spare clusters ringed in cyan, M8 and M9 straps in blue and white](doc/anthurium_irb_floorplan.png)

## Targets and results

Figures come from the whole sign-off run of the frozen routed database r29 in
release 1.1 (flow at 6fb6458, RTL at ab7247f, `make -j 2 signoff` in a clean
clone), which gave SIGNOFF PASS, unless the run column names another. An
excerpt of its report is in runs/r29_signoff.txt, and its figures are recorded
in runs/signoff.csv. The picture above is r29, with the signal wiring left out
(`make floorplan-picture`).

| target | limit | measured | run |
|---|---|---|---|
| benchmark layer, 14x14, 32-160-32 | at most 68,000 core cycles | 65,902 (model 65,864) | r29, testbench `test=workload` |
| setup, every mode, slow corner | no violation | +71.6 ps (func, scan_capture), +508.9 ps (scan_shift) | r29 |
| hold, every mode, fast corner | no violation | +7.8 ps | r29 |
| setup at placement, func and scan_capture | within 5% of 0.9375 ns | +62.8 ps | r09 |
| clock slew at the typical corner | at most 60 ps | 37.1 ps over 20,849 clock pins | r29 |
| register skew at the ports | at most 46.9 ps | 19.3 ps (core_clk), 7.2 ps (noc_clk) | r29 |
| static IR drop | at most 2.5% per rail | 0.82% VDD, 2.27% VSS, at the pooling store | r29, sources at the bumps |
| die area | 86,000 to 88,200 um2 | 88,183 um2 | r29 |
| SLVT share | at most 35% of cells | 13.0% | r29 |
| router violations, DRC, LVS | none | 0, pass (the deck on 183 of 912 windows), pass | r29 |
| scan chains | 32, lengths within 8 | 32 of 646 to 647 flops, flushed on the routed netlist | r29 |
| spare cells | a cluster within about 30 um of every logic cell | 74 clusters, 1,184 spares, farthest logic cell 28.1 um | r29 |
| utilization | 50% at the start | 49.0% at the floorplan | r09 |
| cells | about 52,000 (estimate) | 64,757 synthesized, 82,898 routed | r29 |
| hold buffers | | 7,809 (5,994 in r27) | r29 |
| power, workload at 1,066.7 MHz | | 171.9 mW, of which 144.6 mW in the macros (below) | r29 |

The sign-off power adds the stated 3.5 mW for each fakeram_256x128 and 2 mW for
the register file (75.5 mW in all) to the macros' own Liberty power (69.1 mW).
The power instance table of the r29 run splits the 171.9 mW as follows, and the
IR drop is computed at the same macro current:

| part | power |
|---|---|
| macros, Liberty | 69.1 mW |
| macros, stated power added | 75.5 mW |
| registers | 12.0 mW |
| clock network (buffers and clock gates) | 7.3 mW |
| other logic | 7.5 mW |
| hold buffers | 0.3 mW |
| spare cells | 0.2 mW |

Figures that rest on the typical-only SRAM views (macro power, SRAM timing
with its 10% derate) are estimates.

## Use

The test command is `make ci`. It runs the model's self-check, the testbench in
four-state simulation with the RTL assertions, the sign-off command's lock,
design, bench, coverage and mutant checks, and the kit update's RC comparison
with its bad cases. It then runs the flow through placement with its checks
(legality and supplies, equivalence of the placed netlist with the RTL, the
early sign-off of both levels, the ECO result check on planted faults, and the
floorplan, scan and spare-cell check with its bad cases), and the scan shift
simulation of the placed netlist with its bad case. `.ci/run` installs what it
needs and calls it; on a clean clone at ece91fb with an empty HOME and no other
environment it passed in 9 min 49 s, and on a clean clone at 7eea501 on a
second machine in 9 min 46 s.

| command | result |
|---|---|
| `make finish` | the frozen routed database and GDS in build/flow |
| `make kit-update` | the banned cells and the updated RC rules in build/kit |
| `make eco` | the ECO database, GDS and timing reports in build/eco |
| `make eco-check` | the ECO result check against the frozen database |
| `make handoff` | GDS, abstract, netlist, SPEF and Liberty per corner, and mode SDCs of both databases in build/handoff, with their checks |
| `make handoff-derates` | the comparison of each timing view with one written without the SDC derates |
| `make floorplan-picture` | doc/anthurium_irb_floorplan.png from the frozen routed database |
| `make -j 2 signoff` | every database and view above from a clean checkout, pictures aside, with the layout checks, scan flushes, four-state simulation and both whole sign-off runs, the two levels side by side; `SIGNOFF_ARGS=--record` records the figures |

`signoff run signoff/anthurium_irb.toml` judges the frozen database and
`signoff run signoff/anthurium_irb_eco.toml` the ECO database.

The project needs the machine's `signoff` command, the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its asap7 platform, Verilator, OpenROAD (pictures
only) and Python 3.

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench and the macro simulation models |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | the generated cases the testbench reads |
| constraints/ | the SDC of each mode and of the flow |
| flow/ | the layout scripts and settings |
| tools/ | everything that names the tools |
| checks/ | the project's own layout, scan, ECO and hand-off checks |
| signoff/ | the sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Status

Release 1.1 is the pair of databases below, built and signed off whole with
SIGNOFF PASS by one `make -j 2 signoff SIGNOFF_ARGS=--record` from a clean
clone at 6fb6458 (RTL ab7247f), with signoff/pending empty. Each level then
passed `signoff run --release` as well, whose record check found the figures
within 2% of runs/signoff.csv. On a second machine, a plain `make -j 2
signoff` from a clean clone at 7eea501 (the same flow and RTL, documents
added) rebuilt both databases and passed both levels again in 41 min, with 29
and 30 checks, the record check finding 17 of 17 figures of each level as
recorded, and the same setup, hold, cell area and power as above.
Release 1.1 adds spare cells to both databases
and takes the kit update again as an ECO on the frozen database with them.

| database | level | flow and RTL | sign-off | excerpt |
|---|---|---|---|---|
| r29, frozen with spare cells, current kit | `anthurium_irb` | 6fb6458, RTL ab7247f | PASS, 28 checks, setup +71.6 ps, hold +7.8 ps | runs/r29_signoff.txt |
| r30, ECO of r29 for the kit update | `anthurium_irb_eco` | 6fb6458 on r29 | PASS, 29 checks, setup +61.0 ps, hold +4.5 ps | runs/r29_signoff.txt |

Release 1.0 was r27 and r28, built from 5f0bc59 (flow 1d55fff and ECO d454d05
on RTL ab7247f), with their records in runs/r27_frozen_database.rst and
runs/r28_kit_update_eco.rst.

Both databases hold 74 clusters of 16 spare cells, so that a fix after tape-out
changes metal only. Every logic cell has a cluster within 28.1 um, and the ECO
keeps every spare with its master and place (`make eco-check`). The kit update
bans every full and half adder and every SLVT flop, and raises wire capacitance
by 10% on M2 to M5 and 6% on M6 and M7. The ECO replaced the 4,211 full adders
and 56 SLVT flops of r29 and added one hold buffer, repaired at the new RC and
rerouted the touched nets, and left macros, spares, pins and the power grid
exactly as frozen. Chip integration takes the ECO database and its views from
`make handoff`, as the integration notes describe. The cost of the spares and
the ECO's hold margin are in runs/r29_spare_cells.rst. The picture below is the
ECO's routed wiring.

![ECO routed layout](doc/anthurium_irb_eco_routed.png)

The RTL is frozen at ab7247f (runs/rtl_freeze.rst). The run records behind
closure and the ECO are r14 (power grid), r23 (SRAM clock lead and hold by
class), r27 and r28 (release 1.0) and r29 and r30 (release 1.1).

Closed in release 1.1:

- Spare cells are placed in both databases, counted by the layout check and
  compared by the ECO check.
- The ECO's hold repair adds buffers only where an endpoint misses hold: one in
  r30, against 1,553 in r28.
- The timing views carry the SDC derates in their setup, hold, pulse width and
  period checks but none in their delay arcs (clock-to-output, input-to-output,
  clock tree), so the chip derates only the delay arcs. `make handoff-derates`
  shows this on the release 1.0 views of both databases, and `make handoff`
  repeats it on every build of the views.
- The power figure is split into its parts above, and the design review's
  statuses are those of release 1.1.
- `make handoff-check-bad` passed on the r29 views in the same clone, with the
  new bad case of a view scaled as a derate would.

What is left open or only estimated:

- One mutant survivor remains in control logic: the reset of the activation
  source's entry count, which no input sequence can show (the sign-off
  function record in runs/).
- The cell count is above the 52,000 estimate. We keep 32 columns because 24,
  28 and 33 to 39 miss the cycle budget (runs/column_count.rst).
- The spares cost 1,815 more hold buffers in r29 than in r27, because placing
  them after global placement displaces the logic around them. The worst port
  register skew rose from 8.4 to 19.3 ps (limit 46.9 ps), and the leaf behind
  it was not traced.
- Hold at the fast corner is +4.5 ps in r30, the lower ECO margin's intended
  result, and the VSS drop leaves 0.22 points to the limit in r30.
- A used spare flop lengthens its scan chain, so the chip's test patterns must
  be generated again after a fix that uses one. No fix has used the spares yet.
- Power for the regrouping of scan chains by leaf clock net (r26) was not
  measured; the change saved 97 hold buffers and was not kept.
