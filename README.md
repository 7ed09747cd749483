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

Figures come from the first whole sign-off run of the routed layout (runs/r12,
flow at e8f7c9a, RTL at c283728) unless the run column names another.

| target | limit | measured | run |
|---|---|---|---|
| benchmark layer, 14x14, 32-160-32 | at most 68,000 core cycles | 65,902 (model 65,864) | testbench `test=workload` |
| setup, every mode, slow corner | no violation | +81.6 ps (func, scan_capture), +488.7 ps (scan_shift) | r12 |
| hold, every mode, fast corner | no violation | +1.7 ps | r12 |
| setup at placement, func and scan_capture | within 5% of 0.9375 ns | +62.8 ps | r09 |
| clock slew at the typical corner | at most 60 ps | 124.7 ps at 171 SRAM-loaded sinks (open) | r12 |
| register skew at the ports | at most 46.9 ps | 49.5 ps at one register (open) | r12 |
| static IR drop | at most 2.5% per rail | 4.99% VDD, 8.40% VSS at the pooling store (open) | r12 layout, sources on the straps |
| SLVT share | at most 35% of cells | 11.9% | r12 |
| router violations, DRC, LVS | none | 0, pass, pass | r12 |
| scan chains | 32, lengths within 8 | 32 of 646 to 647 flops, flushed | r12 |
| utilization | 50% at the start | 49.0% at the floorplan, 51.9% routed | r09, r12 |
| cells | about 52,000 (estimate) | 64,944 synthesized, 89,061 routed | r12 |
| power, workload at 1,066.7 MHz | | 170.7 mW (144.6 mW of it macros, typical views) | r12 |

Figures that rest on the typical-only SRAM views (macro power, SRAM timing
with its 10% derate) are estimates.

## Use

The test command is `make ci`. It runs the model's self-check, the testbench in
four-state simulation with the RTL assertions, the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through placement with its
checks (legality and supplies, equivalence of the placed netlist with the RTL,
the early sign-off of the constraints and taps, and the floorplan and scan
check), and the scan shift simulation of the placed netlist. `.ci/run` installs
what it needs and calls it. `make finish` builds the routed database and the
GDS, and `signoff run signoff/anthurium_irb.toml` judges them.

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

This design is not signed off. The RTL is frozen at c283728 (runs/rtl_freeze.rst).
The first whole sign-off run ended SIGNOFF FAIL with 26 checks passed and three
open, each listed in signoff/pending with its figure:

- clocks: the leaf buffers that also drive SRAM clock pins are slow at the
  typical corner. The committed flow now gives each SRAM a clock buffer of its
  own (runs/r13), which has been routed but not yet signed off.
- ir: with the supply sources on the M9 strap centres, the static drop reaches
  4.99% on VDD and 8.40% on VSS, both at the pooling store in the north-east
  corner, against 2.5%. Straps of its own over the register file are the next
  fix to try.
- record: runs/signoff.csv is written by a passing run with `--record`.

The late kit update (its ECO and the `anthurium_irb_eco` level) has not been
started.
