# Anthurium-IRB

Anthurium-IRB is the squeeze-excitation inverted-residual engine of a mobile NPU.
It runs one layer per pass: a 1x1 expansion with hard-swish on a 32-column MAC
array, a 16-lane 3x3 depthwise convolution into a packed frame buffer with
global pooling, two squeeze-excitation fully connected layers, a per-channel
gate, and the 1x1 projection with the residual add. Activations and weights are
INT8. The block is implemented flat on ASAP7 at 1,066.7 MHz with 21
256x128 SRAMs and one 128x64 register file. Its streams are 128-bit AXI4-Stream:
activations on the core clock, weights and configuration packets from the NoC
on an asynchronous 800 MHz clock. Release 1.3 adds a 1,250 MHz speed grade of
the same block on the updated kit, with its own die and slot, and release 1.4
gates the grade's macro clocks, which brings its power to that of the
released part.

![Floorplan of the routed layout: SRAMs in yellow, standard cells in red, spare clusters ringed in cyan, M8 and M9 straps in blue and white](doc/anthurium_irb_floorplan.png)

## Targets and results

Figures come from the whole sign-off run of the frozen routed database r29 in
release 1.1 (flow at 6fb6458, RTL at ab7247f, `make -j 2 signoff` in a clean
clone), which gave SIGNOFF PASS, unless the run column names another. An
excerpt of its report is in runs/r29_signoff.txt, and its figures are recorded
in runs/signoff.csv. The release 1.2 build at 51a56d3 gave the same figures
for r29. The picture above is r29, with the signal wiring left out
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

The test command is `make ci`. It runs the model's self-check, the revision
1.2 testbench on the patched RTL and on the release 1.1 RTL (which must miss
exactly the listed flag checks), and the kit update's RC comparison with its
bad cases. It runs the released flow through placement with its checks
(legality and supplies, the ECO result check and the metal fix checks on
planted faults, and the floorplan, scan and spare-cell check with its bad
cases) and the scan shift simulation of the placed netlist with its bad case.
Beside it runs the 1,250 MHz grade: the sign-off command's lock and design
checks on its level, its testbench at 0.8 ns in four-state simulation, its
flow through placement with the legality, layout, pin and cell checks and
their bad cases, the equivalence of its placed netlist with its RTL, and its
level's early sign-off. The frozen levels' own testbench runs, the sign-off
function checks on their RTL, the equivalence of the released placed netlist
and the early sign-off of the released levels have inputs that do not change,
and run in `make signoff` as part of its whole sign-off runs.

These steps run side by side on the cores that `nproc` gives (`CI_CORES`).
Each layout flow takes half of them, and the grade's early sign-off takes
them all. The longest chain is the kit update, the grade's flow through
placement and its early sign-off. `.ci/run` installs what it needs and calls
`make ci`. On a clean clone at cdc8923 with an empty HOME and `CI_CORES=6`
it passed in 11 min 24 s, while a whole sign-off run shared the machine; run
one step after another, the sources of d31d30b had taken 26 min 49 s on four
cores. On the CI service, CI passed at a3fe4c6 in 9 min 43 s. The requirements also give CI the sign-off command's bench, coverage
and mutant checks. They took 27, 19 and 62 minutes in r34's whole run, so CI
runs the testbench in four-state simulation in their place, and `make
signoff` runs them (open below).

| command | result |
|---|---|
| `make finish` | the frozen routed database and GDS in build/flow |
| `make kit-update` | the banned cells and the updated RC rules in build/kit |
| `make eco` | the ECO database, GDS and timing reports in build/eco |
| `make eco-check` | the ECO result check against the frozen database |
| `make handoff` | GDS, abstract, netlist, SPEF and Liberty per corner, and mode SDCs of the three databases in build/handoff, with their checks |
| `make fast-grid-power` | the grade's power run before routing, each rail's drop fed at the bumps, and the grid's target, in build/fast/grid_power |
| `make fast-macro-paths` | each macro's paths in the data flow of the grade's routed database, in build/fast/checks/macro_paths.rpt |
| `make handoff-derates` | the comparison of each timing view with one written without the SDC derates |
| `make floorplan-picture` | doc/anthurium_irb_floorplan.png from the frozen routed database |
| `make patched-rtl` | the RTL with eco/revision_1_2.patch applied, in build/metal_eco/rtl |
| `make sim-revision`, `make revision-check` | the revision 1.2 testbench on the patched RTL, and on the release 1.1 RTL against its listed misses |
| `make metal-eco` | the metal fix of revision 1.2 on the ECO database, its GDS, timing reports and register comparison, in build/metal_eco |
| `make metal-check`, `make mask-compare` | the fix's layout check with its used spares named, the ECO check against the ECO database extended to every component and the used spares, and the list of changed masks |
| `make metal-picture` | doc/anthurium_irb_metal_fix.png, the fix's wiring against the ECO database |
| `make metal-check-bad`, `make mask-compare-bad`, `make metal-match-bad` | those checks on planted faults |
| `make handoff-metal` | the hand-off views of the metal fix in build/handoff/metal_eco |
| `make fast-finish` | the 1,250 MHz grade's routed database and GDS in build/fast (`make fast-TARGET` runs any flow target for the grade) |
| `make fast-checks` | the grade's layout and floorplan check, cell check (banned cells, SLVT share) and clock check (port-register skew, clock slew) on its routed database |
| `make sim-fast` | the grade's testbench runs at 0.8 ns in four-state simulation |
| `make early-fast` | the grade's level's early sign-off on its placed layout |
| `make handoff-fast` | the grade's hand-off views in build/handoff/fast, with their checks |
| `make fast-floorplan-picture` | doc/anthurium_irb_fast_floorplan.png from the grade's routed database |
| `make fix-windows FIX_DRC_RUNS='...'` | the DRC windows of the metal fix against those drawn by the named DRC runs |
| `make -j 2 signoff` | every database and view above from a clean checkout, pictures aside, with the layout checks, scan flushes, four-state simulations and the four whole sign-off runs, the frozen level beside the ECO and the fix, and the grade after the frozen level; `SIGNOFF_ARGS=--record` records the figures |

`signoff run signoff/anthurium_irb.toml` judges the frozen database,
`signoff run signoff/anthurium_irb_eco.toml` the ECO database and
`signoff run signoff/anthurium_irb_metal_eco.toml` the metal fix and
`signoff run signoff/anthurium_irb_fast.toml` the 1,250 MHz grade.

The project needs the machine's `signoff` command, the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its asap7 platform, Verilator, OpenROAD (pictures
only), Python 3, and a Python with the KLayout module in `PYTHON_EXE` for the
mask comparison and the fix's picture.

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file, frozen at ab7247f |
| rtl_fast/ | the 1,250 MHz grade's changed modules, each under its released name |
| eco/ | the RTL and test changes of an ECO, each as one patch (revision 1.2 to the frozen RTL) |
| designs/ | the design files of the metal fix's level (patched RTL) and of the 1,250 MHz grade |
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

Release 1.4 gates the clock of every macro of the 1,250 MHz grade, which brings
its power at the benchmark workload from 207.0 mW (r33) to 142.2 mW, under the
175.2 mW of the released part. Each macro's Liberty view charges its clock pin
on every edge, and the macros were clocked every cycle; now each 256x128 wrapper
gates its macro's clock with the registered access, and the register file gates
its read and write clocks (runs/fast_power.rst). The grade keeps release 1.3's
die, pins and slot. Its routed database is r34 (flow at e95a594, grade RTL of
8db6779), and its figures below come from `signoff run
signoff/anthurium_irb_fast.toml -j 6 --record` on r34 at aad3b7a, which gave SIGNOFF PASS
with 28 checks passed (excerpt runs/r34_signoff.txt, record
runs/r34_signoff.rst). On the same database, with the lock beside the
checkout, `signoff run signoff/anthurium_irb_fast.toml -j 6 --release` then
passed at b04f07d, 29 checks, its record check finding 17 of 17 figures as
recorded. The released levels r29, r30 and r31 do not change.

One `make -j 2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 NUM_CORES=6` in a
clean clone at a3fe4c6, with the lock beside it, built r29, r30, r31 and the
grade from committed files in 3 h 20 min, gave SIGNOFF PASS at all four levels,
and wrote the hand-off views of all four with their checks passed (excerpt
runs/release_1_4_signoff.txt). The grade that it built has r34's routed DEF
and netlist byte for byte, and none of the four `--record` runs changed
runs/signoff.csv, so every level gave the figures recorded before. In the
same clone at cc6088f, `signoff run signoff/anthurium_irb_fast.toml -j 12
--release` then passed on the grade that the make had built, 29 checks, its
record check finding 17 of 17 figures as recorded (42 min). Commits after
a3fe4c6 change records and documents only.

| level | database | checks | setup, SS | hold, FF |
|---|---|---|---|---|
| `anthurium_irb` | r29 | 28 passed | +71.6 ps | +7.8 ps |
| `anthurium_irb_eco` | r30 | 29 passed | +61.0 ps | +4.5 ps |
| `anthurium_irb_metal_eco` | r31 | 29 passed | +53.8 ps | +4.5 ps |
| `anthurium_irb_fast` | the grade, as r34 | 28 passed | +57.2 ps | +5.7 ps |

| target | limit | r34 | run |
|---|---|---|---|
| power at the workload | at most 175.0 mW (the grade's goal) | 142.2 mW, 104.1 mW of it in the macros | r34 |
| benchmark layer | at most 68,000 core cycles | 65,924 (model 65,864) | r34 sign-off bench; `make sim-fast` |
| setup, every mode, SS | no violation at 0.8 ns | +57.2 ps (func, scan_capture), +322.8 ps (scan_shift) | r34 |
| hold, every mode, FF | no violation | +5.7 ps | r34 |
| setup at placement | within 5% of 0.8 ns | +54.2 ps | r34 flow log |
| clock slew, TT | at most 60 ps, macro clock pins included | 46.9 ps | r34 |
| port-register skew | at most 40 ps | 11.4 ps | r34 |
| static IR drop | at most 2.5% per rail | 1.00% VDD, 0.92% VSS | r34, bumps as the chip's checkerboard |
| die area | 89,300 to 91,500 um2 | 91,458 um2 (381.456 x 239.760 um) | r34 |
| pins and slot | those of release 1.3 | 0 of 466 pins differ | `make fast-checks` on r34 |
| SLVT share | at most 35% | 11.7% of 95,189 cells | `make fast-checks` on r34 |
| banned cells (adders, SLVT flops) | none | none | `make fast-checks` on r34 |
| scan chains | 32, within 8 flops | 32 of 710 to 711, flushed on the routed netlist | `make fast-scan-flush` on r34 |
| spares | a cluster within about 30 um, 1 to 2% of cells | 89 clusters, 1,424 spares (1.52%), farthest logic cell 25.8 um | `make fast-checks` on r34 |
| router violations, DRC, LVS | none | 0, pass (the deck on 188 of 936 windows), pass | r34 |
| equivalence of the placed netlist | a full proof | equivalent (the checker's certificate) | `make fast-equivalence` on r34 |
| hold buffers | | 7,378 (7,515 in r33) | r34 flow logs |

Closed in release 1.4:

- r34 passed its whole sign-off with `--record` (28 checks) and its release
  run with the lock beside the checkout (29 checks, 17 of 17 figures as
  recorded).
- One `make signoff` from a clean checkout at a3fe4c6 built r29, r30, r31 and
  the grade and gave SIGNOFF PASS at all four levels, the lock check included.
- The grade at 142.2 mW against the goal of 175.0 mW, which signoff/anthurium_irb_fast.toml
  holds so that every whole run judges it. The estimate from each macro's
  accesses in the workload (65.10 mW saved) equals the measured saving per
  memory (runs/fast_power.rst).
- The change was reviewed by reading before the RTL was written (PR-1 to PR-5
  in the design review). The gates are ICGx8DC beside each pin, 2.5 to 4.6 um
  away, in a wrapper of their own, and their clock pins are the SRAM tree's
  sinks. Tree-only trials with none, one and two delay stages kept two: the
  SRAMs lead the registers by 96 to 111 ps at SS and 64 to 76 ps at FF in r34,
  no macro input is under the hold margin, and 34 hold buffers stand in front
  of macro inputs against 711 in r33.
- The power breakdown by part, unit and threshold voltage (`flow/power_breakdown.py`)
  and the register groups by how often they are clocked (`flow/register_groups.py`).
  Leakage of the standard cells (0.14 mW) and the hold buffers (0.5 mW) show no
  gain worth a change.
- The grade's layout check compares the die, pins, shapes and pin order with
  release 1.3's pin list, written from r33 by `checks/pin_list.py`, and CI
  fails a copy with one pin moved.
- CI runs its chains side by side and proves the grade's placed netlist equal
  to its RTL. It passed on the CI service at a3fe4c6 in 9 min 43 s, against
  21 min 47 s at release 1.3 (Use above).
- `scan_in[25]`'s surplus hold buffers of r33 are gone in r34 (one buffer,
  +21.1 ps of hold at FF); the path is no longer the worst.
- The surviving control mutant is proved unobservable from reset in the
  pointwise unit (`make mutant-proof`, runs/signoff_function.rst).

Open in release 1.4:

- The register groups that are clocked every cycle and hold their value were
  not gated: the largest five would save about 0.5 mW (runs/fast_power.rst,
  Registers).
- The register tree of r34 is 32 ps slower than r33's. Rebuilds on copies of
  the placement show that moving the macro gates beside their pins makes the
  tree builder take a weak root away from the port, and that a tree of the BUF
  family alone gives the 32 ps back; that was not tried in the flow. The
  clock-pin slew (46.9 ps) and SLVT share (11.7%) are higher than r33's, and
  their link to the tree is not shown (runs/r34_signoff.rst).
- CI runs the grade's testbench in four-state simulation in place of the
  sign-off command's bench, coverage and mutant checks, which `make signoff`
  runs (27, 19 and 62 minutes in r34's whole run).
- The bench does not hold the line-size and bank-fit limits closely: either
  limit raised by 64 still passes every run. The bench is locked and was not
  changed in this release.
- The sign-off's RTL check rests 16 of 71,440 compare points on random cycles
  (as in r33); the equivalence checker proves them.

Release 1.3 (project main at d31d30b) adds a 1,250 MHz speed grade, the level `anthurium_irb_fast`: a
new implementation of the same block with `core_clk` at 0.8 ns, on the
updated kit from synthesis on, for the part that pairs the engine with
LPDDR5X at 7,500 MT/s. Its routed database is r33 (flow at 1b05b57, grade
RTL of 6456e43 in rtl_fast/ beside the frozen rtl/); its figures below come
from `signoff run signoff/anthurium_irb_fast.toml -j 5 --record` on r33, which
gave SIGNOFF PASS with 28 checks passed (excerpt runs/fast_signoff.txt, record
runs/fast_signoff.rst). On the same database `signoff run
signoff/anthurium_irb_fast.toml -j 5 --release` then passed, 29 checks, its
record check finding 17 of 17 figures as recorded. r33 follows r32 (flow at c55f01d), which passed sign-off
and its release run at the first round of the release, with a grid designed
from a power run, the pooling store between a VDD and a VSS bump row, and
the SRAMs' clock lead restored.

The released levels stay as they were. One `make -j 2 signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 NUM_CORES=6` in a clean clone at f276dc7
built r29, r30, r31 and the grade from committed files in 3 h 27 min, gave
SIGNOFF PASS at all four levels, and wrote the hand-off views of all four with
their checks passed (excerpt runs/release_1_3_signoff.txt):

| level | database | checks | setup, SS | hold, FF |
|---|---|---|---|---|
| `anthurium_irb` | r29 | 27 passed | +71.6 ps | +7.8 ps |
| `anthurium_irb_eco` | r30 | 28 passed | +61.0 ps | +4.5 ps |
| `anthurium_irb_metal_eco` | r31 | 28 passed | +53.8 ps | +4.5 ps |
| `anthurium_irb_fast` | the grade, as r33 | 27 passed | +42.0 ps | +8.9 ps |

No lock stood beside the clone, so the lock check was not applicable in those
four runs. None of the four `--record` runs changed runs/signoff.csv. The
grade that the make built is r33: the same routed DEF and netlist, and a GDS
whose records differ only in the dates of the library and its structures; r29,
r30 and r31 have the routed DEFs of the clean clone at 922b53e. In the same
clone, with the lock beside it, `signoff run --release` then passed at r31
(30 checks) and at the grade (29 checks), each record check finding 17 of 17
figures as recorded (84 and 87 minutes, side by side).
The release runs of r29 and r30 were not repeated at f276dc7; they passed at
51a56d3 (release 1.2 below) with the figures that these runs gave again.
Commits after f276dc7 change records and documents only.

| target | limit | r33 | run |
|---|---|---|---|
| benchmark layer | at most 68,000 core cycles | 65,924 (model 65,864) | r33 sign-off bench; `make sim-fast` |
| setup, every mode, SS | no violation at 0.8 ns | +42.0 ps (func, scan_capture; a scan input port path), +49.3 ps inside the core | r33 |
| hold, every mode, FF | no violation | +8.9 ps | r33 |
| setup at placement | within 5% of 0.8 ns | +53.5 ps | r33 flow log |
| clock slew, TT | at most 60 ps | 37.4 ps | r33 |
| port-register skew | at most 40 ps | 15.3 ps | r33 |
| static IR drop | at most 2.5% per rail; grid target 1.25% | 1.19% VDD, 1.11% VSS | r33, bumps as the chip's checkerboard |
| SLVT share | at most 35% | 8.3% of 95,669 cells | `make fast-checks` on r33 |
| banned cells (adders, SLVT flops) | none | none | `make fast-checks` on r33 |
| scan chains | 32, within 8 flops | 32 of 710 to 711, flushed on the routed netlist | `make fast-scan-flush` on r33 |
| spares | a cluster within about 30 um, 1 to 2% of cells | 88 clusters, 1,408 spares (1.50%), farthest logic cell 25.2 um | `make fast-checks` on r33 |
| router violations, DRC, LVS | none | 0, pass, pass | r33 |
| die area | no goal in the locked limits yet | 91,458 um2 (381.456 x 239.760 um) | r33 |
| power at the workload | | 207.0 mW, 169.2 mW of it in the macros | r33 |
| hold buffers | | 7,515 (7,809 in r29, 5,994 in r27) | r33 flow logs |

Closed in release 1.3:

- One `make signoff` from a clean checkout at f276dc7 built r29, r30, r31 and
  the grade and gave SIGNOFF PASS at all four levels, with their hand-off
  views (above).
- The grade in the specification as its own clocking and budget section, its
  RTL as a diff against ab7247f with another stage inside each multiplier and
  revision 1.2 written into the decoder (runs/fast_rtl.rst), and its review
  by reading (RV-16 to RV-27 in the design review).
- The path classes of r30's reports under 137.5 ps, with their fixes and
  their slack (runs/fast_trials.rst); the 32-bit accumulate loop stays one
  cycle.
- The grade's own outline at 50% from its first synthesis, 3.7% larger than
  r29's, so the grade has its own slot (integration notes); its resets stand
  beside the streams they gate, and the handshake gates at their pins.
- The macro arrangement measured in the data flow at 0.8 ns (`make
  fast-macro-paths`): each macro's read and write paths and the register hops
  before and after them keep +80 ps or more, so no bank moved for timing
  (runs/fast_floorplan.rst, Macros).
- The grid's target from a power run of the placed grade at 0.8 ns on the
  updated RC (`make fast-grid-power`): the pooling store at 33 W/mm2, six times
  an SRAM; target 1.25% a rail. The grid adds M5, M6 and landings over the
  parameter and pooling stores, and the pooling store sits between a VDD and a
  VSS bump row: VDD drop 1.61% in r32, 1.19% in r33; VSS 1.13% and 1.11%
  (runs/fast_floorplan.rst, Grid).
- Hold buffers traced: the grade's SRAMs were clocked about 17 ps less ahead
  of the registers than r29's, so 628 SRAM inputs missed hold before repair
  and 1,543 hold buffers stood in front of macro inputs. Two SRAM clock delay
  stages in place of three took them to 0 and 711, and the total from 9,039 to
  7,515 (runs/fast_trials.rst, Hold buffers).
- Spare sites reserved before global placement; the frame-buffer read-data
  clock gates placed at their registers before the tree.
- The grade's checks, each with its bad case in CI or in `make fast-checks`:
  layout and floorplan, banned cells and SLVT share, port skew and clock slew,
  scan flush, four-state simulation, and the hand-off views with their checks
  (`make handoff-fast`, each corner's view in a session of its own).
- The block keeps an ECO's RTL change as a patch in eco/.
- DRC coverage of the metal fix r31: the whole run and `--seed 1` and
  `--seed 2` of its DRC drew all 17 windows that the fix changes, all clean
  (`make fix-windows`, runs/r31_metal_fix.rst).

Open in release 1.3:

- The locked limits of the grade hold no die-area goal.
- The bench does not hold the line-size and bank-fit limits closely: either
  limit raised by 64 still passes every run, in the grade as in the released
  RTL.
- One control mutant survives (the activation source's entry-count reset), as
  in the released levels.
- The grade's SRAM clock tree is one buffer level deeper than r29's (26 ps),
  and r33's `scan_in[25]` path carries five hold buffers from the repair at
  global routing, which leave it +73.0 ps of hold at FF where the repair aims
  at 10 ps (+42.0 ps of setup, against +96 ps on r32's scan inputs). Both
  were read down to these cells; why the tree builder and the repair chose so
  was not found (runs/fast_trials.rst, Hold buffers; runs/fast_signoff.rst).

Release 1.2 (project main at 714e941) is the metal fix r31 below, on top of release 1.1. It makes the
decoder follow revision 1.2 of the specification: a header ahead of the
expected sequence number, and a WEIGHTS, LATE or DWPARAM beat dropped past the
end of the banks or the parameter store, now set `status_error`. The RTL stays
frozen at ab7247f, and the change is one patch to it (eco/revision_1_2.patch),
applied to a copy in the build folder. The fix wires 13 spare gates of three
clusters on r30 with metal and vias only: no cell is added, removed, resized or
moved, every other net keeps its wiring, and six masks change (V1, M2, V2, M3,
V3, M4). Its figures come from one `make -j 2 signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=7` in a clean clone at 51a56d3, which built r29, r30 and r31 and
gave SIGNOFF PASS at all three levels (98 min with the hand-off views). r29 and
r30 came out with the figures of release 1.1, so runs/signoff.csv keeps their
rows. In the same clone `signoff run --release` then passed at all three
levels (29, 30 and 30 checks), each record check finding 17 of 17 figures as
recorded. The first release run of r30 was stopped for memory while it ran
beside r31's, and passed when run again.

| database | level | flow and RTL | sign-off | record |
|---|---|---|---|---|
| r29, frozen with spare cells, current kit | `anthurium_irb` | 51a56d3 (flow as 6fb6458), RTL ab7247f | PASS, 28 checks, setup +71.6 ps, hold +7.8 ps | runs/r29_spare_cells.rst |
| r30, ECO of r29 for the kit update | `anthurium_irb_eco` | 51a56d3 on r29 | PASS, 29 checks, setup +61.0 ps, hold +4.5 ps | runs/r29_spare_cells.rst |
| r31, metal fix of r30 for revision 1.2 | `anthurium_irb_metal_eco` | 51a56d3 on r30, patched RTL | PASS, 29 checks, setup +53.8 ps, hold +4.5 ps | runs/r31_metal_fix.rst |

The excerpt of all three sign-off runs is runs/r31_signoff.txt. The picture
below shows the fix's wiring, added in red and removed in orange, over the
cell outlines, with the 13 used spares in blue (`make metal-picture`).

![Metal fix of r31 against r30](doc/anthurium_irb_metal_fix.png)

Chip integration takes r31 and its views from `make handoff-metal`, as the
integration notes describe. Its scan chains are those of r30, so the chip's
patterns keep their shift part, but the expected responses must be simulated
again on r31's netlist and the 13 new gates need patterns of their own.

Closed in release 1.2:

- Revision 1.2 in the specification (Packet handling), the model, the
  interface notes and the testbench. The new cases fold into four of the twelve
  runs. On the release 1.1 RTL the revision 1.2 bench misses exactly the 42
  listed flag checks in four runs, and on the patched RTL every run passes
  (`make revision-check`, runs/revision_1_2_bench.rst).
- A review of the change by reading (RV-1 to RV-15 in the design review). Its
  text fixes are in the specification and interface notes, and its cases pass.
- The fix, derived by comparing the routed netlist with the resynthesized
  patched RTL on random patterns, written as explicit edits
  (flow/metal_eco/patch.tcl) and routed on M2 to M4 with every other net held
  as special wiring. The sign-off's frozen check counts 0 cells added, removed,
  resized or moved and 31 nets rerouted. The layout check names the 13 used
  spares and counts the 1,171 unused ones, the component check finds every
  cell of r30 in its place, and the mask comparison lists the six masks.
- The worst port register skew of release 1.1 (19.3 ps, limit 46.9 ps) was
  traced: the spare flops bring the tree builder into a deep-tree mode that
  leaves one frame-buffer read-data clock gate 45 um from its registers
  (runs/r29_spare_cells.rst). No fix is needed; moving that gate before the
  tree is listed for the next base-layer change.
- r30's hold of +4.5 ps at sign-off stands beside the ECO's hold margin of
  0.01 ps under zero, at which the ECO's repair may leave an endpoint missing
  hold by up to 0.01 ps in its own estimate, as the repair's message says. The
  sign-off, with the constraints' 8 ps of uncertainty, finds +4.5 ps.

Open in release 1.2:

- Setup to the two error registers is +53.8 ps at sign-off, the worst setup
  path of r31, because the nearest spares stand 18 um from them. In the
  flow's own timing it fell from +139.3 and +160.9 ps in r30 to +23.9 and
  +24.4 ps.
- RV-8 of the design review: revision 1.2 keeps the clearing rule, so a clean
  CONFIG still clears the flag before a layer that a loss affects has run.
  No case and no change; listed for a later revision.
- No spare flop was used, so the chain procedure for one stays untried.
- The deck runs on 183 of 912 windows, and 19 of them overlap the area that
  the fix changes; the rest of that area was not checked by the deck.

Release 1.1 is r29 and r30, built and signed off whole with SIGNOFF PASS by one
`make -j 2 signoff SIGNOFF_ARGS=--record` from a clean clone at 6fb6458 (RTL
ab7247f). Each level then passed `signoff run --release`, and a plain rebuild
at 7eea501 on a second machine gave the same figures. Release 1.0 was r27 and
r28, built from 5f0bc59 (flow 1d55fff and ECO d454d05 on RTL ab7247f), with
their records in runs/r27_frozen_database.rst and runs/r28_kit_update_eco.rst.

Both release 1.1 databases hold 74 clusters of 16 spare cells, so that a fix after tape-out
changes metal only. Every logic cell has a cluster within 28.1 um, and the ECO
keeps every spare with its master and place (`make eco-check`). The kit update
bans every full and half adder and every SLVT flop, and raises wire capacitance
by 10% on M2 to M5 and 6% on M6 and M7. The ECO replaced the 4,211 full adders
and 56 SLVT flops of r29 and added one hold buffer, repaired at the new RC and
rerouted the touched nets, and left macros, spares, pins and the power grid
exactly as frozen. In release 1.1 chip integration took the ECO database and
its views. The cost of the spares and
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

Left open or only estimated since release 1.1:

- One mutant survivor remains in control logic: the reset of the activation
  source's entry count, which no input sequence can show (the sign-off
  function record in runs/).
- The cell count is above the 52,000 estimate. We keep 32 columns because 24,
  28 and 33 to 39 miss the cycle budget (runs/column_count.rst).
- The spares cost 1,815 more hold buffers in r29 than in r27, because placing
  them after global placement displaces the logic around them.
- Hold at the fast corner is +4.5 ps in r30, the lower ECO margin's intended
  result, and the VSS drop leaves 0.22 points to the limit in r30.
- A used spare flop lengthens its scan chain, so the chip's test patterns must
  be generated again after a fix that uses one.
- Power for the regrouping of scan chains by leaf clock net (r26) was not
  measured; the change saved 97 hold buffers and was not kept.
