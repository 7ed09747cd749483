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
| `anthurium_irb_metal_eco` | r40 | rtl/ with eco/revision_1_2.patch (revision 1.2) | the released flow with its own spare cover, then the kit-update ECO (`make metal-finish metal-eco`) |
| `anthurium_irb_fast` | r41 | rtl_fast/ over rtl/ | the grade's flow on the updated kit, then one ECO round for a hold miss (`make fast-finish fast-hold-eco`) |

All four levels were laid out in release 1.5 (runs/release_1_5.rst). In
release 1.6 they were built again from the release 1.6 RTL, equal to release
1.5's byte for byte, and signed off with SIGNOFF PASS, the lock check
included, by whole runs of `signoff run signoff/NAME.toml -j 6 --record` in
one clean clone of main with the lock beside it (excerpt
runs/release_1_6_signoff.txt, record runs/release_1_6.rst):

| level | database | checks | setup, SS | hold, FF | power at the workload |
|---|---|---|---|---|---|
| `anthurium_irb` | r35 | 28 passed | +52.6 ps | +0.9 ps | 172.2 mW |
| `anthurium_irb_eco` | r36 | 29 passed | +66.3 ps | +2.7 ps | 175.4 mW |
| `anthurium_irb_metal_eco` | r40 | 29 passed | +64.3 ps | +1.2 ps | 174.1 mW |
| `anthurium_irb_fast` | r41 | 28 passed | +53.0 ps | +2.2 ps | 141.6 mW (goal 175.0 mW) |

In the same clone, `signoff run --release` then passed on the two levels that
chip integration takes: r40 with 30 checks and r41 with 29, each record
check finding 17 of 17 figures as recorded. The release runs of r35 and r36
were not run in releases 1.5 and 1.6.


## Targets and results

Figures come from the sign-off runs above, except those that the note below
the table gives to the project's own checks. Figures that rest on the typical-only SRAM views (macro power, SRAM
timing with its 10% derate) are estimates.

| target | limit | r35 | r36 | r40 | r41 (grade) |
|---|---|---|---|---|---|
| benchmark layer, 14x14, 32-160-32 | at most 68,000 core cycles | 65,902 | 65,902 | 65,902 | 65,924 |
| setup, func and scan_capture, SS | no violation | +52.6 ps | +66.3 ps | +64.3 ps | +53.0 ps (0.8 ns) |
| setup, scan_shift, SS | no violation | +484.3 ps | +479.0 ps | +513.4 ps | +249.0 ps |
| hold, every mode, FF | no violation | +0.9 ps | +2.7 ps | +1.2 ps | +2.2 ps |
| scan_en tree, scan shift | within 5 ns of the shift edge | 2,276 ps at SS | 2,336 ps | 1,578 ps | 2,642 ps |
| clock slew, TT | at most 60 ps | 35.7 ps | 37.1 ps | 41.8 ps | 40.2 ps |
| port-register skew | at most 46.9 ps (40 ps in the grade) | 13.8 ps | 15.2 ps | 15.8 ps | 24.3 ps |
| static IR drop, VDD and VSS | at most 2.5% per rail | 0.82%, 2.27% | 0.82%, 2.27% | 1.11%, 2.31% | 0.73%, 1.06% |
| die area | 86,000 to 88,200 um2 (89,300 to 91,500 in the grade) | 88,183 um2 | 88,183 um2 | 88,183 um2 | 91,458 um2 |
| SLVT share | at most 35% of cells | 13.0% | 15.0% | 15.1% | 8.1% |
| banned cells after the kit update | none | | none | none | none |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| scan chains | 32, lengths within 8 | 646 to 647 | 646 to 647 | 646 to 647 | 710 to 711 |
| spare cells | a cluster within about 30 um of every logic cell, 1 to 2% | 80 clusters, 26.8 um | 80 clusters, 26.8 um | 87 clusters, 26.3 um | 92 clusters, 25.4 um |
| cells | about 52,000 (estimate) | 64,625 synthesized, 82,432 routed | 90,849 routed | 64,788, 90,044 | 78,096, 96,655 |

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
mutant checks, and the early sign-off of every level. The three checks end 14,
18 and 43 minutes into r41's whole run, so CI runs the testbench in
four-state simulation in their place, and `make signoff` runs them in the
whole run of every level. CI runs the grade's early sign-off only. On a
clean clone of c1cbc35 with an empty HOME and `CI_CORES=8`, `.ci/run` passed
in 4 min 44 s while the hand-off views were written beside it.

| command | result |
|---|---|
| `make finish` | the frozen routed database r35 and its GDS in build/flow |
| `make kit-update` | the banned cells and the updated RC rules in build/kit |
| `make eco`, `make eco-check` | the ECO database r36 in build/eco, its timing reports, and its result check against r35 |
| `make patched-rtl` | the RTL with eco/revision_1_2.patch applied, in build/metal_eco/rtl |
| `make metal-TARGET` | any flow or ECO target on the patched RTL: `metal-finish` (build/metal_eco/flow), `metal-eco` (r40 in build/metal_eco), `metal-eco-check` |
| `make fast-TARGET` | any flow target for the grade: `fast-finish` (build/fast), `fast-checks` |
| `make fast-hold-eco` | the grade's ECO round, r41 in build/fast/eco |
| `make sim`, `make sim-fast`, `make sim-revision` | the testbench's twelve runs in four-state simulation on the release 1.1 RTL, the grade's RTL at 0.8 ns and the patched RTL |
| `make revision-check` | the revision 1.2 bench on the release 1.1 RTL against its listed misses |
| `make fifo-test` | the ingress FIFO with the reset synchronizers, each reset alone with the pointers split at its assertion |
| `make pace` | the expansion and projection cycles a pixel of 19 single-layer shapes beside their group times, on the released and grade RTL (specification, Pointwise issue) |
| `make handoff`, `make handoff-fast` | GDS, abstract, netlist, SPEF and Liberty per corner, and mode SDCs of r35, r36 and r40, and of r41, in build/handoff, with their checks |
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

Release 1.6 mends the issue unit's staged-group assertion, which failed on
legal input and stopped every simulation in which assertions run. Once a
staged layer's last FC1 group had issued, the issue unit set the staged flag
of a group beyond it, and a `noc_rst_n` that cut the staged FC2 then took
the staged count below that group's limit with, rightly, no flush. The
assertion now holds only until the phase's last group has issued, and the
logic is unchanged. `test=noc_reset` ends with six such layers, cut 0 to 5
`noc_clk` cycles after the last FC2 beat. Before the mend it failed on the
assertion in four-state simulation of the released, grade and patched RTL and
in the sign-off bench, and it passes after it (runs/release_1_6.rst, design
review RR-7). The revision check had passed the patched RTL's failing run,
because it read only the log's last lines; it now fails a run whose
simulation exits non-zero. Synthesis does not read the assertion, and all
four databases built again from the release 1.6 RTL equal release 1.5's byte
for byte, so the levels keep their databases and were signed off again. On
the release 1.6 RTL, `make sim`, `make sim-fast`, `make sim-revision`, `make
revision-check`, `make model-check`, `make mutant-proof` and `make
mutant-proof-bad` passed. In the sign-off clone, `make handoff` and `make
handoff-fast` wrote and checked the views of all four databases, and each
equals release 1.5's byte for byte but the GDS files, which differ only in the
dates of their library and cell headers. The FIFO did not change, and `make
fifo-test` was not run again.

Release 1.5 repaired two faults of the resets and timed `scan_en`:

- A `noc_rst_n` that reached the core as a staged FC1 packet completed could
  hang the layer. The decoder now names the cut SE packet, the pointwise unit
  flushes from that, and a staged group keeps its flag to its last step.
  `test=noc_reset` holds a sweep over 19 staged layers, which times out on
  the RTL before the repair and passes on every level.
- `noc_rst_n` alone could split the ingress FIFO's binary and Gray write
  pointers. The write side now takes the reset through a register and rebuilds
  its binary pointer from the Gray one while in reset. `make fifo-test` sets
  each split at the assertion edge, fails on the FIFO before the repair and
  passes on the repaired one. The crossing entries from the two resets list
  every register with its reason.
- Scan shift times `scan_en` with the half shift period outside the block.
  Its tree's delays are in the integration notes (Port timing).

The repair changes the base layers, so every level was laid out again (runs
r35 to r41 in runs/release_1_5.rst). The grade's routed database needed one
ECO round for a hold miss of 9 fs at one endpoint (r38 to r41), and the
revision 1.2 level covers the rows as well as the logic with its spare
clusters, after two runs that left a repair buffer 33.3 um from a cluster.
The design review records the faults and the review of the repair (RR-1 to
RR-6). On release 1.5's final RTL, `make sim`, `make sim-fast`, `make revision-check`,
`make fifo-test`, `make model-check`, `make mutant-proof` and
`make mutant-proof-bad` passed, and `make handoff` and `make handoff-fast`
wrote and checked the views of all four databases in the sign-off clone.
A second clean clone at 4cc3343 built all four databases again at
`NUM_CORES=4`, the thread count of the signed-off builds, and their routed
DEFs and netlists equal the signed-off ones byte for byte. In it, `make
equivalence` and `make metal-equivalence` proved the placed netlists of the
frozen and revision 1.2 flows equal to their RTL (EQUIVALENT, exit 0).
A whole `make -j 2 signoff` from a clean checkout of the final commit was not
run in this release; the stages that it runs were run one by one as above.

Open:

- Hold at FF is thin at every level, +0.9 to +2.7 ps. The flow's own timer
  reads input port paths a few ps better than the sign-off does, which is how
  r38 reached sign-off with a miss.
- The spare cover of the released and grade flows takes only the logic that
  global placement leaves, so a buffer that the placement repair adds later
  can land beyond the 30 um reach, as in r37 and r39. r35 (26.8 um) and r41
  (25.4 um) pass, but only the revision 1.2 level covers the rows.
- From the design review: a `noc_rst_n` pulse shorter than about 2.5 ns can
  let a beat written at the assertion edge through the FIFO (RR-4, inside the
  5 ns minimum pulse of the integration notes and not tested); no committed
  test cuts the streamed FC deliveries, or a staged FC2 in the FC2 phase
  (RR-5); and a missing staged-FC1 flush shows only as an assertion, not at
  the ports (RR-6).
- `scan_mode` is held in every mode, so its port budget is checked nowhere.
  The `scan_en` tree is a chain of buffers, 0.2 to 2.6 ns from port to pin at
  SS, inside its 5 ns.
- CI runs the testbench in four-state simulation in place of the sign-off
  command's bench, coverage and mutant checks, which `make signoff` runs. The
  early sign-off runs in CI for the grade alone (`make early` and `make
  early-eco` run the released levels' by hand), and was not run on the
  released levels in this release.
- The sign-off's RTL check rests 979 of 65,290 compare points of the released
  levels (`u_decoder.exp_w_words`) and 17 of 71,444 of the grade
  (`u_decoder.frame_pixels`) on random cycles. The equivalence checker
  proves the placed netlists of all three flows (CI for the grade, and the
  runs above for the others), but the routed netlists only through the
  sign-off's own check.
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
