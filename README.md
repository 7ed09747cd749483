# Anthurium-IRB

Anthurium-IRB is the squeeze-excitation inverted-residual engine of a mobile NPU.
It runs one layer per pass: a 1x1 expansion with hard-swish on a 32-column MAC
array, a 16-lane 3x3 depthwise convolution into a packed frame buffer with
global pooling, two squeeze-excitation fully connected layers, a per-channel
gate, and the 1x1 projection with the residual add. Activations and weights are
INT8. The block is implemented flat on ASAP7 at 1,066.7 MHz with 21
256x128 SRAMs and one 128x64 register file. Its streams are 128-bit AXI4-Stream:
activations on the core clock, weights and configuration packets from the NoC
on an asynchronous 800 MHz clock. A 1,250 MHz speed grade of the same block is
built on the updated kit, with its own die and slot.

![Floorplan of the routed layout r35: SRAMs in yellow, standard cells in red, spare clusters ringed in cyan, M8 and M9 straps in blue and white](doc/anthurium_irb_floorplan.png)

## Levels

Each level is a database with its own sign-off configuration in signoff/.
Chip integration takes the revision 1.2 level at 1,066.7 MHz and the grade at
1,250 MHz, with their views from `make handoff-metal` and `make handoff-fast`.

| level | database | RTL | built by |
|---|---|---|---|
| `anthurium_irb` | r35 | rtl/ (release 1.1 with the reset repair) | the released flow on the current kit (`make finish`) |
| `anthurium_irb_eco` | r36 | rtl/ | the kit-update ECO on r35 (`make eco`) |
| `anthurium_irb_metal_eco` | r42 | rtl/ with eco/revision_1_2.patch (revision 1.2) | the released flow with its own spare cover and held port buffers, then two rounds of the kit-update ECO (`make metal-finish metal-eco`) |
| `anthurium_irb_fast` | r43 | rtl_fast/ over rtl/ | the grade's flow on the updated kit, then one ECO round that buffers a thin input hold path (`make fast-finish fast-hold-eco`) |

r35 and r36 were laid out in release 1.5 (runs/release_1_5.rst), and r42
and r43 in release 1.7 from its mended decoder (runs/release_1_7.rst). In
release 1.7 all four were built in one clean clone of main with the lock
beside it, r35 and r36 equal to release 1.6's byte for byte, and signed off
with SIGNOFF PASS, the lock check included, by whole runs of `signoff run
signoff/NAME.toml -j 5 --record` (excerpt runs/release_1_7_signoff.txt):

| level | database | checks | setup, SS | hold, FF | power at the workload |
|---|---|---|---|---|---|
| `anthurium_irb` | r35 | 28 passed | +52.6 ps | +0.9 ps | 172.2 mW |
| `anthurium_irb_eco` | r36 | 29 passed | +66.3 ps | +2.7 ps | 175.4 mW |
| `anthurium_irb_metal_eco` | r42 | 29 passed | +61.1 ps | +2.1 ps | 174.9 mW |
| `anthurium_irb_fast` | r43 | 28 passed | +52.2 ps | +5.5 ps | 141.3 mW (goal 175.0 mW) |

In the same clone, `signoff run --release` then passed on the two levels that
chip integration takes: r42 with 30 checks and r43 with 29, each record
check finding 17 of 17 figures as recorded. The release runs of r35 and r36
were not run in releases 1.5 to 1.7.


## Targets and results

Figures come from the sign-off runs above, except those that the note below
the table gives to the project's own checks. Figures that rest on the typical-only SRAM views (macro power, SRAM
timing with its 10% derate) are estimates.

| target | limit | r35 | r36 | r42 | r43 (grade) |
|---|---|---|---|---|---|
| benchmark layer, 14x14, 32-160-32 | at most 68,000 core cycles | 65,902 | 65,902 | 65,902 | 65,924 |
| setup, func and scan_capture, SS | no violation | +52.6 ps | +66.3 ps | +61.1 ps | +52.2 ps (0.8 ns) |
| setup, scan_shift, SS | no violation | +484.3 ps | +479.0 ps | +445.8 ps | +282.9 ps |
| hold, every mode, FF | no violation | +0.9 ps | +2.7 ps | +2.1 ps | +5.5 ps |
| scan_en tree, scan shift | within 5 ns of the shift edge | 2,276 ps at SS | 2,336 ps | 1,649 ps | 2,182 ps |
| clock slew, TT | at most 60 ps | 35.7 ps | 37.1 ps | 37.1 ps | 45.0 ps |
| port-register skew | at most 46.9 ps (40 ps in the grade) | 13.8 ps | 15.2 ps | 25.4 ps | 8.9 ps |
| static IR drop, VDD and VSS | at most 2.5% per rail | 0.82%, 2.27% | 0.82%, 2.27% | 0.82%, 2.27% | 1.02%, 1.02% |
| die area | 86,000 to 88,200 um2 (89,300 to 91,500 in the grade) | 88,183 um2 | 88,183 um2 | 88,183 um2 | 91,458 um2 |
| SLVT share | at most 35% of cells | 13.0% | 15.0% | 14.9% | 10.6% |
| banned cells after the kit update | none | | none | none | none |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| scan chains | 32, lengths within 8 | 646 to 647 | 646 to 647 | 646 to 647 | 710 to 711 |
| spare cells | a cluster within about 30 um of every logic cell, 1 to 2% | 80 clusters, 26.8 um | 80 clusters, 26.8 um | 86 clusters, 25.3 um | 90 clusters, 25.4 um |
| cells | about 52,000 (estimate) | 64,625 synthesized, 82,432 routed | 90,849 routed | 64,594, 95,149 | 78,094, 96,546 |

The scan chains were flushed on each routed netlist (`checks/scan_flush.py`),
the layout, ECO, spare and cell figures come from the project's own checks
(`checks/check_layout.py`, `checks/check_eco.py`, `checks/check_cells.py`) on
the same databases, and the scan_en figure is the farthest enable at SS from
`make scan-en-timing`. The DRC deck ran on 183 of the 912 windows of the
released die and 188 of 936 of the grade's, as the sign-off command draws
them. The grade keeps its slot: 0 of its 466 pins differ from its pin list.

## Use

The test command is `make ci`. `.ci/run` installs what it needs and calls it.
It runs side by side, on the cores that `nproc` gives (`CI_CORES`):

- the model's self-check, the FIFO's reset test, and the revision 1.2
  testbench on the patched RTL and on the release 1.1 RTL, which must miss
  exactly the listed flag checks;
- the kit update's RC comparison with its bad cases;
- the released flow through placement with its checks (legality and
  supplies, the ECO result check on planted faults, the floorplan, scan and
  spare-cell check with its bad cases) and the scan shift simulation of the
  placed netlist with its bad case;
- for the grade, the sign-off command's lock and design checks, its
  testbench at 0.8 ns in four-state simulation, its flow through placement
  with the legality, layout, pin and cell checks and their bad cases, the
  equivalence of its placed netlist with its RTL, and its level's early
  sign-off.

The requirements also give CI the sign-off command's bench, coverage and
mutant checks, and the early sign-off of every level. The three checks end 15,
10 and 45 minutes into r43's whole run, so CI runs the testbench in
four-state simulation in their place, and `make signoff` runs them in the
whole run of every level. CI runs the grade's early sign-off only. On a
clean clone of 36f3a20 with an empty HOME and `CI_CORES=8`, `.ci/run` passed
in 4 min 31 s.

| command | result |
|---|---|
| `make finish` | the frozen routed database r35 and its GDS in build/flow |
| `make kit-update` | the banned cells and the updated RC rules in build/kit |
| `make eco`, `make eco-check` | the ECO database r36 in build/eco, its timing reports, and its result check against r35 |
| `make patched-rtl` | the RTL with eco/revision_1_2.patch applied, in build/metal_eco/rtl |
| `make metal-TARGET` | any flow or ECO target on the patched RTL: `metal-finish` (build/metal_eco/flow), `metal-eco` (r42 in build/metal_eco), `metal-floorplan-picture`, `metal-eco-check` |
| `make fast-TARGET` | any flow target for the grade: `fast-finish` (build/fast), `fast-checks` |
| `make fast-hold-eco` | the grade's ECO round, r43 in build/fast/eco |
| `make sim`, `make sim-fast`, `make sim-revision` | the testbench's twelve runs in four-state simulation on the release 1.1 RTL, the grade's RTL at 0.8 ns and the patched RTL |
| `make revision-check` | the revision 1.2 bench on the release 1.1 RTL against its listed misses |
| `make fifo-test` | the ingress FIFO with the reset synchronizers, each reset alone with the pointers split at its assertion |
| `make pace` | the expansion and projection cycles a pixel of 19 single-layer shapes beside their group times, on the released and grade RTL (specification, Pointwise issue) |
| `make handoff`, `make handoff-fast` | GDS, abstract, netlist, SPEF and Liberty per corner, and mode SDCs of r35, r36 and r42, and of r43, in build/handoff, with their checks |
| `make handoff-derates` | the comparison of each timing view with one written without the SDC derates |
| `make fast-grid-power`, `make fast-macro-paths` | the grade's power run before routing with the grid's target, and each macro's paths in its data flow |
| `make floorplan-picture` | doc/anthurium_irb_floorplan.png from r35 |
| `make -j 2 signoff` | every database and view above from a clean checkout, pictures aside, with the layout checks, scan flushes, four-state simulations and the four whole sign-off runs; `SIGNOFF_ARGS=--record` records the figures |

`signoff run signoff/NAME.toml` judges a level: `anthurium_irb`,
`anthurium_irb_eco`, `anthurium_irb_metal_eco` or `anthurium_irb_fast`.

The project needs the machine's `signoff` command, the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its asap7 platform, Verilator, OpenROAD (pictures
only) and Python 3.

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file |
| rtl_fast/ | the 1,250 MHz grade's changed modules, each under its released name |
| eco/ | revision 1.2 as one patch to rtl/ |
| designs/ | the design files of the revision 1.2 level and of the grade |
| tb/ | the top-level testbench, the FIFO's unit testbench, the pace probe and the macro models |
| model/ | the bit-exact reference model and the case generator |
| tests/ | the generated cases that the testbench reads, and the bench targets |
| constraints/ | the SDC of each mode and of the flow |
| flow/ | the layout scripts and settings |
| tools/ | everything that names the tools |
| checks/ | the project's own layout, scan, ECO and hand-off checks |
| signoff/ | the sign-off configuration and locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

The metal fix that carried revision 1.2 on the earlier kit-update database
(r31) is not built any more, because the reset repair changes the base
layers. Its scripts and checks (flow/metal_eco/, checks/metal_fix.mk and the
checks it calls) stay in the tree and run at commit 1bba56c
(runs/r31_metal_fix.rst).

## Status

Release 1.7 mends the decoder of revision 1.2 and of the grade, which set
`status_error` on a legal resend after `noc_rst_n`. A rejected layer can
finish while the decoder still drops its last packet. A `noc_rst_n` that
then cut that packet left its number expected, because the expected number
moved only when a packet ended, and the NoC, with the engine idle, resends
from the next CONFIG, which then lay ahead. A packet that the decoder drops
for its state or type now passes its number as soon as it is decided
(specification, Sequence numbers; design review RR-8). The release 1.1
decoder has the same gap but reports no header ahead, and rtl/ is unchanged.
`test=noc_reset` ends with nine pairs of a streamed layer and a rejected
layer whose last WEIGHTS beat is held until the rejected frame has ended,
with `noc_rst_n` 0.05 to 2.0 ns after the next CONFIG header. Before the
mend it missed 14 status checks on the patched RTL and 12 on the grade's in
four-state simulation, and the sign-off bench failed it at both levels; after
it both pass, and the release 1.1 RTL passes before and after
(runs/release_1_7.rst).

The mend changes the logic of the revision 1.2 level and the grade, so both
were laid out again: r42 by the released flow and two rounds of the
kit-update ECO, and r43 by the grade's flow and its ECO round. The revision
1.2 flow now holds the buffers and inverters on the ports' nets from the
resize step on, because its repair took out the inverter pair behind
`noc_tvalid` and the sign-off's port-buffer check failed, and its first ECO
round left hold at FF 2.5 ps short, which the second round repairs. r35 and
r36 were built again from the same rtl/ and equal release 1.6's byte for
byte. On the release 1.7 RTL, `make sim`, `make sim-fast`, `make
revision-check` and `make model-check` passed, and in the sign-off clone
`make metal-equivalence` proved r42's placed netlist equal to the patched
RTL, and `make handoff-metal` and `make handoff-fast` wrote and checked the
views of r42 and r43. `make mutant-proof` and `make fifo-test` were not run
again, since the activation source and the FIFO did not change, nor were the
hand-off views of r35 and r36, whose databases did not change.

Earlier releases are recorded in runs/release_1_6.rst (the issue unit's
staged-group assertion) and runs/release_1_5.rst (the reset repair and
`scan_en` timing).

Open:

- Hold at FF is thin at every level, +0.9 to +5.5 ps. The flow's own timer
  reads input port paths a few ps better than the sign-off does, which is how
  r38 reached sign-off with a miss.
- The spare cover of the released and grade flows takes only the logic that
  global placement leaves, so a buffer that the placement repair adds later
  can land beyond the 30 um reach, as in r37 and r39. r35 (26.8 um) and r43
  (25.4 um) pass, but only the revision 1.2 level covers the rows.
- From the design review: a `noc_rst_n` pulse shorter than about 2.5 ns can
  let a beat written at the assertion edge through the FIFO (RR-4, inside the
  5 ns minimum pulse of the integration notes and not tested); no committed
  test cuts the streamed FC deliveries, or a staged FC2 in the FC2 phase
  (RR-5); and a missing staged-FC1 flush shows only as an assertion, not at
  the ports (RR-6).
- `scan_mode` is held in every mode, so its port budget is checked nowhere.
  The `scan_en` tree is a chain of buffers, 0.04 to 2.34 ns from port to pin at
  SS, inside its 5 ns.
- CI runs the testbench in four-state simulation in place of the sign-off
  command's bench, coverage and mutant checks, which `make signoff` runs. The
  early sign-off runs in CI for the grade alone (`make early` and `make
  early-eco` run the released levels' by hand), and was not run on the
  released levels in this release.
- The sign-off's RTL check rests 979 of 65,290 compare points of the released
  levels (`u_decoder.exp_w_words`; 975 of 65,289 in the revision 1.2 level) and
  17 of 71,443 of the grade
  (`u_decoder.frame_pixels`) on random cycles. The equivalence checker
  proves the placed netlists of all three flows (CI for the grade, `make
  metal-equivalence` on r42's in the sign-off clone, and `make equivalence`
  at 4cc3343 on the frozen flow's, which did not change), but the routed
  netlists only through the sign-off's own check.
- The decoder's fix for a packet cut while it is dropped (design review
  RR-8) does not reach a packet that still lies wholly in the FIFO when
  `noc_rst_n` empties it, just before the next CONFIG header, after a
  rejected layer has finished. Its number is then never passed, and revision
  1.2 would report the resend from that CONFIG as ahead. That needs a packet
  of about one payload beat or less, and no test runs it.
- No test runs the `core_rst_n` recovery of a late-load layer that uses
  expansion data loaded before its CONFIG, or of a header that the NoC holds
  at the port as the reset asserts. The specification (Resets) gives the
  resend that each needs; it rests on the decoder's rules, not on a run.
- The cycle model paces a group by the channels of the previous group and
  leaves out the output packer, so it counts too few cycles for a layer with
  Cexp up to 16 or a projection below the packer's floor. The benchmark has
  neither, and its count does not change; `make pace` measures such shapes.
- One control mutant survives in every level, the reset of the activation
  source's entry count, which `make mutant-proof` proves unobservable from
  reset.
- The bench does not hold the line-size and bank-fit limits closely: either
  limit raised by 64 passed every run when last measured, before this
  release, and it was not measured again.
- The grade's register groups that are clocked every cycle and hold their
  value are not gated; the largest five would save about 0.5 mW
  (runs/fast_power.rst).
- The cell count is above the 52,000 estimate. We keep 32 columns because 24,
  28 and 33 to 39 miss the cycle budget (runs/column_count.rst).
- A fix that uses a spare flop lengthens its scan chain, so the chip's test
  patterns must then be generated again. No fix has used one.
