Release 1.5: reset repair and scan_en timing, r35 to r41
=========================================================

Release 1.5 repairs two faults of the resets, times ``scan_en`` in scan
shift, and lays every level out again from the repaired RTL. The repair
changes the base layers, so revision 1.2 is now laid out by the released flow
and the kit-update ECO instead of the metal fix r31. All builds and sign-off
runs below ran in one clean clone of main, with the lock beside it.

Faults
------

**Staged FC1 cut.** A ``noc_rst_n`` that reached ``core_clk`` in the cycle in
which a staged FC1 would have been delivered took ``stage_end`` back to FC1's
first pair-word, while the pointwise unit judged the cut from
``fc1_staged_q``, a comparison one cycle old, took the cut packet for FC2 and
kept FC1 running. Group 1 then sampled its staged flag from the rewound count
after its first step and waited at its second step for ever. The decoder now
gives ``se_abort_fc1`` beside ``se_abort`` and the flush follows it, and a
staged group's flag holds from its check to its last step, a flush or init.
``test=noc_reset`` ends with a sweep of 19 staged layers, ``noc_rst_n`` for
five ``noc_clk`` cycles 0.75 to 2.55 ns after each FC2 header:

==================  ===========================================  ============
RTL                 before the repair (Verilator, four-state)    after
==================  ===========================================  ============
release 1.1         time-out at layer 12 (1.300 ns), layer 10    BENCH PASS
                    (1.050 ns)
revision 1.2        time-out at layer 12, layer 10               BENCH PASS
grade at 0.8 ns     time-out at layer 12 (1.300 ns), layer 14    BENCH PASS
                    (1.450 ns)
==================  ===========================================  ============

The failure reads ``BENCH FAIL time-out: layer 10 not complete 12000 core
cycles after the reset 1.050 ns after its FC2 header``. The resets case gained
the 19 layers (layers 7 to 25), and the revision check still finds exactly
the listed misses.

**FIFO write pointers.** ``noc_rst_n`` alone asserts between ``noc_clk``
edges and reached the enables of ``wr_bin``, ``wr_gray`` and the entry clock
gates, which it does not clear. A write cut at that edge could leave the two
pointers apart, and the read side, which follows ``wr_gray``, then delivered
a stale beat or skipped the first resent one. The write side now takes the
reset through ``wr_rst_q`` and loads ``wr_bin`` from ``wr_gray`` while
``wr_rst_q`` is low (52 cells and one register). ``make fifo-test`` sets each
split at the assertion edge. On the FIFO before the repair it fails with
``BENCH FAIL beat 139 read where beat 147 is next``, and each split alone
fails; on the repaired FIFO it passes at 0.9375 and 0.8 ns. The registered
reset itself is argued, not tested: a zero-delay simulation cannot show an
entry gate half-firing, and a copy that gates writes with the raw reset but
keeps the realignment passes the test. The crossing entries from the two
resets now list every register with its reason. On netlists of the FIFO
before the repair the crossing check fails with 16 crossings that no entry
lists (``wr_bin``, ``wr_gray`` and the eight entry gates), and on r35 it
passes every item in every mode.

**scan_en untimed.** Every mode held ``scan_en`` by case analysis. Scan
shift now leaves it free with the half shift period outside the block. With
the old constraints the timer found no path from ``scan_en``; with the new
ones it reaches 20,935 enables in the released levels (243 of them on clock
gates) and 23,037 in the grade (301), with 2.2 ns or more of setup slack at SS
(``make scan-en-timing``, integration notes, Port timing).

Layouts
-------

=====  =============================  ========================  ==============================
run    level                          built by                  result
=====  =============================  ========================  ==============================
r35    ``anthurium_irb``              ``make finish``           sign-off PASS
r36    ``anthurium_irb_eco``          ``make eco`` on r35       sign-off PASS
r37    ``anthurium_irb_metal_eco``    ``make metal-finish``,    layout check failed: a logic
                                      ``metal-eco``             cell 33.3 um from a cluster
r38    ``anthurium_irb_fast``         ``make fast-finish``      sign-off failed hold at FF by
                                                                9 fs at one endpoint
r39    ``anthurium_irb_metal_eco``    as r37, cover to 25 um    layout check failed: 33.4 um
r40    ``anthurium_irb_metal_eco``    as r37, rows covered      sign-off PASS
r41    ``anthurium_irb_fast``         ``make fast-hold-eco``    sign-off PASS
                                      on r38
=====  =============================  ========================  ==============================

Each flow took three to four minutes from synthesis to the GDS at four
threads, and each ECO round under a minute and a half.

r37 and r39. The layout check failed at the 30 um reach of the spare
clusters::

  FAIL every logic cell within 30 um of a spare cluster's center (farthest 33.3 um, at 34.9 34.2)

The cell is ``rebuffer6798``, a buffer on an input port's net (``net227``,
from ``input259``) that the placement repair put in the channel under
``u_wbank.g_macro[0]``. The repair runs after the clusters, which cover only
the logic that global placement left. A cover to 25 um (r39, 89 clusters)
left the same buffer 33.4 um away. The revision 1.2 level now
sets ``SPARE_COVER_ROWS``, with which the cover takes a point every 5 um
along each row as well: r40 has 87 clusters, 1.57% of the logic cells, and
its farthest logic cell is 26.3 um from a cluster. The released and grade
flows leave it unset; r35 and r41 pass the check (26.8 and 25.4 um),
but the same gap is open in their flow.

r38. The grade's sign-off failed hold in every mode at FF by 9 fs, on one
endpoint::

  fail hold/func/FF: -9e-06 ns (at least 0), noc_tdata[7] to u_ingress.skid_data[7]$_DFF_P_/D; 1 of 48741 endpoints miss

The skid register is clocked 20 ps after the mean arrival of ``noc_clk``
that the port's delay follows, and the flow's own timer had the path met.
``make fast-hold-eco`` runs one round of the ECO script on a copy of r38: a
buffer of its own in front of that pin, and repair of hold misses only. The
round added the buffer and one clock buffer in front of a clock gate whose
clock pin it found at 62.3 ps at TT, and routed 4 nets again (hold at FF in
its own timer 2.7 ps before, 4.4 ps after). The r38 run was stopped there,
and r41 signed off in its place.

Sign-off
--------

Each level's whole run, ``signoff run signoff/NAME.toml -j 6 --record``, gave
SIGNOFF PASS with the lock check passing (runs/release_1_5_signoff.txt):

==================  ========  ========  ========  ==================
figure              r35       r36       r40       r41
==================  ========  ========  ========  ==================
checks passed       28        29        29        28
setup, SS           +52.6 ps  +66.3 ps  +64.3 ps  +53.0 ps at 0.8 ns
setup, scan_shift   +484.3    +479.0    +513.4    +249.0 ps
hold, FF            +0.9 ps   +2.7 ps   +1.2 ps   +2.2 ps
clock slew, TT      35.7 ps   37.1 ps   41.8 ps   40.2 ps
port skew           13.8 ps   15.2 ps   15.8 ps   24.3 ps
IR drop, VSS        2.27%     2.27%     2.31%     1.06%
power               172.2 mW  175.4 mW  174.1 mW  141.6 mW
synthesized cells   64,625    64,625    64,788    78,096
routed cells        82,432    90,849    90,044    96,655
hold buffers        7,992               7,443     7,853
==================  ========  ========  ========  ==================

Hold buffers are those of the flow's repairs (its logs), before the ECO's,
which add none where no endpoint misses. r41's count adds its ECO's one.
The bench and gate-level checks ran ``test=noc_reset`` with the staged cut
sweep on the RTL and on the synthesized and routed netlists of every level,
and the crossing check passed every item in every mode. The mutant check
drew 30 mutants at each level and caught all but the known control survivor,
the reset of the activation source's entry count, which ``make
mutant-proof`` proves unobservable from reset on the repaired RTL
(``make mutant-proof-bad`` refuses the planted fault).

``signoff run NAME.toml -j 7 --release`` then passed in the same clone on r40
(30 checks) and r41 (29 checks), each record check finding 17 of 17 figures
as recorded in runs/signoff.csv (excerpt at the end of
runs/release_1_5_signoff.txt). The first release run of r40 was stopped for
memory by the system while the rebuild below ran beside both release runs,
and passed when run again beside the grade's alone. The release runs of r35
and r36 were not run.

All four databases were built again in a second clean clone at 4cc3343 with
``NUM_CORES=4``, as the signed-off ones were, and every routed DEF and netlist
(r35, r36, r40, r41) equals the signed-off one byte for byte. In that clone
``make equivalence`` and ``make metal-equivalence`` proved the placed netlists
of the frozen and revision 1.2 flows equal to their RTL, each with the
checker's certificate.

Not run in this release: a whole ``make -j 2 signoff`` from a clean checkout
of the final commit (its stages ran one by one as above), and the DRC deck on
windows other than those it draws by default (183 of 912 on the released die,
188 of 936 on the grade's).
