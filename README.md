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

![Routed layout](doc/anthurium_irb_routed.png)

## Targets and results

Figures come from the whole sign-off run of the frozen routed database (r27:
flow at 1d55fff, RTL at ab7247f, rebuilt from a clean clone), which gave
SIGNOFF PASS, unless the run column names another. An excerpt of its report is
in runs/r27_signoff.txt, and its figures are recorded in runs/signoff.csv. The
picture above is the routed layout of r27.

| target | limit | measured | run |
|---|---|---|---|
| benchmark layer, 14x14, 32-160-32 | at most 68,000 core cycles | 65,902 (model 65,864) | r27, testbench `test=workload` |
| setup, every mode, slow corner | no violation | +65.3 ps (func, scan_capture), +473.0 ps (scan_shift) | r27 |
| hold, every mode, fast corner | no violation | +1.1 ps | r27 |
| setup at placement, func and scan_capture | within 5% of 0.9375 ns | +62.8 ps | r09 |
| clock slew at the typical corner | at most 60 ps | 36.1 ps over 20,701 sinks | r27 |
| register skew at the ports | at most 46.9 ps | 7.8 ps (core_clk), 2.8 ps (noc_clk) | r27 |
| static IR drop | at most 2.5% per rail | 0.82% VDD, 2.27% VSS, at the pooling store | r27, sources at the bumps |
| die area | 86,000 to 88,200 um2 | 88,183 um2 | r27 |
| SLVT share | at most 35% of cells | 9.3% | r27 |
| router violations, DRC, LVS | none | 0, pass, pass | r27 |
| scan chains | 32, lengths within 8 | 32 of 646 to 647 flops, flushed on the routed netlist | r27 |
| utilization | 50% at the start | 49.0% at the floorplan | r09 |
| cells | about 52,000 (estimate) | 64,757 synthesized, 79,047 routed | r27 |
| hold buffers | | 5,994 (13,682 in r13) | r27 |
| power, workload at 1,066.7 MHz | | 170.1 mW, the macros at their stated power | r27 |

Figures that rest on the typical-only SRAM views (macro power, SRAM timing
with its 10% derate) are estimates.

## Use

The test command is `make ci`. It runs the model's self-check, the testbench in
four-state simulation with the RTL assertions, the sign-off command's lock,
design, bench, coverage and mutant checks, and the kit update's RC comparison
with its bad cases. It then runs the flow through placement with its checks
(legality and supplies, equivalence of the placed netlist with the RTL, the
early sign-off of both levels, the ECO result check on planted faults, and the
floorplan and scan check), and the scan shift simulation of the placed netlist
with its bad case. `.ci/run` installs what it needs and calls it; on a clean
clone at 836b33e with an empty HOME it passed in 16 min 51 s.

| command | result |
|---|---|
| `make finish` | the frozen routed database and GDS in build/flow |
| `make kit-update` | the banned cells and the updated RC rules in build/kit |
| `make eco` | the ECO database, GDS and timing reports in build/eco |
| `make eco-check` | the ECO result check against the frozen database |
| `make handoff` | GDS, abstract, netlist, SPEF and Liberty per corner, and mode SDCs of both databases in build/handoff |
| `make signoff` | all of the above from a clean checkout, with the layout checks, scan flushes, four-state simulation and both whole sign-off runs |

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

Release 1.0 is the pair of databases below, each signed off whole with SIGNOFF
PASS from one clean clone, with signoff/pending empty. Each level then passed
`signoff run --release` as well, whose record check found the figures within
2% of runs/signoff.csv:

| database | level | flow and RTL | sign-off | excerpt |
|---|---|---|---|---|
| r27, frozen, current kit | `anthurium_irb` | 1d55fff, RTL ab7247f | PASS, 28 checks, setup +65.3 ps, hold +1.1 ps | runs/r27_signoff.txt |
| r28, ECO for the kit update | `anthurium_irb_eco` | d454d05 on r27 | PASS, 29 checks, setup +57.2 ps, hold +9.8 ps | runs/r28_signoff.txt |

The kit update bans every full and half adder and every SLVT flop, and raises
wire capacitance by 10% on M2 to M5 and 6% on M6 and M7. The ECO replaced the
4,211 full adders and 56 SLVT flops on r27, repaired at the new RC and rerouted
the touched nets, and left macros, pins and the power grid exactly as frozen
(`make eco-check`). Chip integration takes the ECO database and its views from
`make handoff`, as the integration notes describe. The picture below is the
ECO's routed layout.

![ECO routed layout](doc/anthurium_irb_eco_routed.png)

The RTL is frozen at ab7247f (runs/rtl_freeze.rst). The run records behind
closure and the ECO are r14 (power grid), r23 (SRAM clock lead and hold by
class), r27 (the frozen database) and r28 (the ECO).

What is left open or only estimated:

- One mutant survivor remains in control logic: the reset of the activation
  source's entry count, which no input sequence can show (the sign-off
  function record in runs/).
- The cell count is above the 52,000 estimate. We keep 32 columns because 24,
  28 and 33 to 39 miss the cycle budget (runs/column_count.rst).
- Hold at the fast corner of r27 is +1.1 ps at a scan input port path, and the
  VSS drop leaves 0.23 points to the limit in both databases.
- Power for the regrouping of scan chains by leaf clock net (r26) was not
  measured; the change saved 97 hold buffers and was not kept.
- The ECO's hold repair pads beyond the missed endpoints: it added 1,553 hold
  buffers where a repair limited to them added under 100 in a trial (r28).
- The timing views are written from the functional SDC with its derates, but
  whether their arcs include those derates was not checked.
