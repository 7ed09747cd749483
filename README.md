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

![Placed design](doc/anthurium_irb_placed.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| benchmark layer, 14x14, 32-160-32 | at most 68,000 core cycles | 65,902 (model 65,864) | testbench `test=workload` |
| setup at SS, placement, func and scan_capture | within 5% of 0.9375 ns | +62.8 ps (func and scan_capture) | runs/r09 |
| setup at SS, routed, every mode | no violation | not yet routed | |
| hold at FF, every mode | no violation | not yet routed | |
| SLVT share | at most 35% of cells | 6.2% at placement | runs/r09 |
| static IR drop | at most 2.5% per rail | not yet run | |
| scan chains | 32, lengths within 8 | 32 at placement | layout check |
| cells | about 52,000 (estimate) | 71,857 placed (20,691 scan flops) | runs/r09 |

## Use

The test command is `make ci`. It runs the model's self-check, the testbench in
four-state simulation with the RTL assertions, the sign-off command's lock,
design, bench and mutant checks, and the flow through placement with its checks
(legality and supplies, equivalence of the placed netlist with the RTL, the early
sign-off of the constraints and taps, and the floorplan and scan check).
`.ci/run` installs what it needs and calls it.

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
| checks/ | the project's own layout check |
| signoff/ | the sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Status

This design is not signed off.
