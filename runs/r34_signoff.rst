r34: sign-off of the grade with gated macro clocks
==================================================

r34 is the 1,250 MHz grade with a clock gate in front of every macro clock pin
(grade RTL of 8db6779, flow of e95a594): ``make fast-finish NUM_CORES=6`` from
synthesis to the GDS in 6 minutes. The gates, their place beside the pins and
the SRAM tree over their clock pins are in runs/fast_power.rst, with the power
by part and unit. Then, on the same database:

- ``make sim-fast`` on the grade's RTL: all twelve runs BENCH PASS at 0.8 ns in
  four-state simulation, with the register file's new assertion in place.
- ``make fast-checks``: the layout and floorplan check with release 1.3's pin
  list (0 of 466 pins differ), the cell check (no banned cell, SLVT 11.7%) and
  the clock check at SS, TT and FF, all passed.
- ``make fast-equivalence``: the placed netlist is equal to the grade's RTL, a
  full proof with the checker's certificate (EQUIVALENT, exit 0, 60 s).
- ``make fast-scan-flush SCAN_NETLIST=build/fast/6_final.v
  SCAN_DIR=build/scan_fast``: 32 chains of 710 to 711 flops flushed on the
  routed netlist, SCAN FLUSH PASS.
- ``signoff run signoff/anthurium_irb_fast.toml -j 6 --record``: SIGNOFF PASS,
  28 checks passed, its figures written to runs/signoff.csv (66 minutes). The
  goals check found the power at 142.18 mW against the 175.0 mW goal, and the
  die at 91,458 um2 inside the locked goal of 89,300 to 91,500 um2. Excerpt:
  runs/r34_signoff.txt.
- ``signoff run signoff/anthurium_irb_fast.toml -j 6 --release --out
  build/signoff/anthurium_irb_fast.release`` at b04f07d, with the lock beside the
  checkout: SIGNOFF PASS, 29 checks passed, the record check finding 17 of 17
  figures as recorded (68 minutes). Excerpt at the end of runs/r34_signoff.txt.
- ``make handoff-fast``: the views in ``build/handoff/fast`` with their
  abstract, SDC, view and derate checks, all passed; clock-to-output ordered
  slow over typical over fast on all 165 arcs.

The RTL check of the sign-off, as in r33, rests 16 of its 71,440 compare points
(``u_decoder.frame_pixels``) on 20,000 random cycles instead of a proof. The
equivalence checker's run above proves those registers with the rest.

.. image:: ../doc/anthurium_irb_fast_floorplan.png

The picture is r34 drawn by ``make fast-floorplan-picture``: SRAMs in yellow,
standard cells in red, spare clusters ringed in cyan, M8 and M9 straps in blue
and white. The macro gates are too small to show at this scale.

Against r33
-----------

r33's figures come from its whole sign-off run in the clean clone at f276dc7
(``make signoff``) and from ``make fast-checks`` and the flow logs of r33;
r34's from the run above, its checks and its flow logs.

==================================  ====================  ====================
figure                              r33                   r34
==================================  ====================  ====================
setup, SS (func and scan_capture)   +42.0 ps              +57.2 ps
setup, SS, scan_shift               +292.9 ps             +322.8 ps
hold, FF                            +8.9 ps               +5.7 ps
synthesized cells                   76,997                76,629
placed cells                        95,669                95,189
clock gates                         278                   301 (23 at macros)
hold buffers                        7,515                 7,378
SLVT share of cells                 8.3%                  11.7%
power at the workload               207.0 mW              142.2 mW
  macros, Liberty                   80.6 mW               15.5 mW
  macros, stated power              88.7 mW               88.7 mW
  registers                         17.4 mW               17.4 mW
  other logic                       10.2 mW               10.4 mW
  clock buffers                     9.1 mW                9.0 mW
  clock gates                       0.3 mW                0.4 mW
  hold buffers                      0.5 mW                0.5 mW
  spare cells                       0.3 mW                0.3 mW
leakage                             2.97 mW               3.01 mW
IR drop, VDD                        1.19%                 1.00%
IR drop, VSS                        1.11%                 0.92%
wire length                         881,775 um            882,707 um
cell area                           15,682 um2            15,729 um2
die area                            91,458 um2            91,458 um2
port-register skew, core_clk        15.3 ps               11.4 ps
clock-pin slew, TT                  37.4 ps               46.9 ps
mean clock arrival, SS              300.3 ps              332.0 ps
benchmark layer                     65,924 cycles         65,924 cycles
==================================  ====================  ====================

Setup improved because the worst path of r33, ``scan_in[25]`` to the first flop
of its chain, no longer carries surplus hold buffers (below). r34's worst setup
path, +57.2 ps in func and scan_capture, runs inside the projection
requantizer's scale multiplier (from ``u_scale.high_by_low_nibble_q[0][4]``),
and the next two are the depthwise requantizer's and the same multiplier's.
Hold at FF is +5.7 ps after the 8 ps of hold uncertainty. The SLVT share, the
clock-pin slew and the mean clock arrival all rose from r33. The slew's worst
pin is a parameter register (``u_pointwise.u_params.g_entry[2].param_q[0][4]``),
not a macro pin, whose transition is at most 41.1 ps at SS.

The register tree of r34 is 32 ps slower than r33's at the same depth, and the
delay lies in its top two stages. Rebuilt on copies of r34's placement, with
the flow's tree options:

- With the macro gates left where global placement put them, the builder gives
  r33's latency (303.8 to 315.2 ps against 331.9 to 344.2 ps).
- With the gates moved beside their pins, as the hook does, the builder adds
  the CKINVDCx10 family to the cells it may use (its CTS-0934 line), and drives
  the tree from a BUFx4 root 14 um from the port into a 104 um wire, where
  r33's root was a BUFx6f 2.4 um from the port. The finished tree holds no
  CKINVDC cell.
- Limiting the builder to the BUF family with the gates moved gives 303.4 to
  318.3 ps. The eight weight-bank gates alone give about 20 ps of the 32.

Why the builder changes its cell families was not found. The worst slew pin's
branch was rebuilt with fewer, larger leaves, so the pin now stands 25 um from
its leaf buffer (1.4 um in r33). Of the extra SLVT cells, almost all came in
the repair after global routing (4,272 cells swapped to SLVT against 1,443),
mostly unnamed synthesized logic; that the later tree caused them is not shown.

Scan input 25
-------------

In r33 the path from ``scan_in[25]`` to the first flop of its chain (a line
bank's read register) carried five hold buffers from the repair at global
routing, and kept +73.0 ps of hold at FF where the repair aims at 10 ps. In
r34, read from its routed netlist and timed with the clock check's
parasitics in scan_capture, the same path holds two inverters from repair and
one hold buffer (``hold22508``): +21.1 ps of hold at FF and +134.1 ps of setup
at SS. The surplus is gone with the new placement, so its cause in r33 was not
traced further.

Whole build
-----------

One ``make -j 2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 NUM_CORES=6`` in a
clean clone at a3fe4c6, with the lock beside it, built r29, r30, r31 and the
grade from committed files in 3 h 20 min and gave SIGNOFF PASS at all four
levels (excerpt runs/release_1_4_signoff.txt). The grade that it built is r34:
its routed DEF and netlist are r34's byte for byte, and every figure of its
report equals that of r34's run above except the RTL simulation time. None of
the four ``--record`` runs changed runs/signoff.csv. The hand-off views of all
four databases were written and passed their checks. In the same clone at
cc6088f, ``signoff run signoff/anthurium_irb_fast.toml -j 12 --release`` then
passed on that database (29 checks, record 17 of 17, 42 min).

Open
----

- The register groups that are clocked every cycle and hold their value were
  not gated (runs/fast_power.rst, Registers).
- A tree built from the BUF family alone would give back the register tree's
  32 ps; it was tried on copies of the placement only, not in the flow.
