Release 1.7: dropped packet after a rejected layer, r42 and r43
================================================================

Release 1.7 mends the decoder of revision 1.2 and of the grade, which set
``status_error`` on a legal resend after ``noc_rst_n``, and lays both levels
out again. The builds and sign-off runs below ran in one clean clone of main
with the lock beside it: r35, r36 and r43 built at 428f538 and r42 at
f5d8fea, and the sign-off runs of r43 at 414d250, of r35 at 7115838 and of
r36 and r42 at f5d8fea. The commits between 428f538 and f5d8fea change only
the revision 1.2 flow.

Fault
-----

A streamed layer of H 2, W 1, 2-248-16 channels and Csq 33 runs. Behind it
the NoC sends a CONFIG that fails a check (number n) and a 4-beat WEIGHTS
packet (n + 1), and holds that packet's last beat. The CONFIG waits for the
layer, then its rejected layer starts; the WEIGHTS packet is decided in the
rejected state and is being dropped when the rejected frame ends and the
engine is idle. The NoC sends the last beat and, one ``noc_clk`` cycle later,
the next CONFIG header (n + 2), and ``noc_rst_n`` asserts shortly after. When
the reset reaches ``core_clk`` before the last beat has crossed the FIFO, the
decoder cuts the WEIGHTS packet, and n + 1 stays expected, because the
expected number moved only at ``check_end`` or ``payload_done``. With the
engine idle the NoC resends from the last CONFIG, which lies ahead, so
revision 1.2 sets ``status_error`` for a layer that loads and runs correctly.
The release 1.1 decoder has the same gap but reports no header ahead.

A packet that the decoder drops for its state or type (``decide_taken``,
``decide_sink`` none, so not a fill) now passes its number when it is
decided, in eco/revision_1_2.patch and in the grade's decoder. Packets that
write a sink, CONFIGs and fills keep the old rule. Design review RR-8 lists
the packets that can be open when the engine becomes idle.

Test
----

The resets case gained nine pairs of a streamed layer (seeds 1401 to 1417,
odd) and a rejected layer that sends its CONFIG and one WEIGHTS packet
(seeds 1402 to 1418, even), and a last streamed layer (seed 1419): layers 32
to 50. ``test=noc_reset`` holds each WEIGHTS packet's last beat until the
rejected frame has ended, lets it and the next CONFIG header through at full
rate, asserts ``noc_rst_n`` for five ``noc_clk`` cycles 0 to 2 ns after that
header's handshake in steps of 0.25 ns (moved off clock edges, so 0.05 and
1.3 ns at the first and sixth), and resends from that CONFIG. The next layer
must report ``status_error`` 0 through its frame and after it.

=========================  ===========================================  ============
run                        efff948, the test before the mend            428f538
=========================  ===========================================  ============
four-state, patched RTL    14 status misses, layers 34 to 46 (offsets    BENCH PASS
                           0.05 to 1.5 ns)
four-state, grade RTL at   12 status misses, layers 34 to 44 (0.1 to     BENCH PASS
0.8 ns                     1.3 ns)
four-state, release 1.1    BENCH PASS                                    BENCH PASS
RTL
sign-off bench, revision   test=noc_reset fails, 14 misses; OPEN under   16 of 16
1.2 and grade              the locked pending rows                       items pass
=========================  ===========================================  ============

The offsets 1.75 and 2.0 ns pass before the mend, as do 1.5 to 2.0 ns on the
grade: the last beat has then crossed and the packet ends before the reset
reaches the core. On the mended RTL ``make sim``, ``make sim-fast``, ``make
revision-check`` (12 runs as expected) and ``make model-check`` (70 cases)
passed. The other cases are generated as before.

Layouts
-------

=====  =============================  ==========================  ==============================
run    level                          built by                    result
=====  =============================  ==========================  ==============================
r42    ``anthurium_irb_metal_eco``    ``make metal-finish``,      sign-off PASS
                                      ``metal-eco`` (two rounds)
r43    ``anthurium_irb_fast``         ``make fast-finish``,       sign-off PASS
                                      ``fast-hold-eco``
=====  =============================  ==========================  ==============================

r35 and r36 were built again from rtl/, which did not change, and their
routed DEFs and netlists equal release 1.6's byte for byte.

The revision 1.2 level took three layouts, each judged by its ECO timing and
the sign-off before r42:

1. The released flow and one ECO round. The round's route left hold at FF
   at -3.0 ps (``u_wbank.g_macro[2]`` read data to the array's
   ``dist_q[94]``) and one clock gate at 61.6 ps of slew at TT. The level's
   ECO now takes two rounds; the second repaired both. Its sign-off then
   failed the electrical check's ``port_buffers``: ``noc_tvalid`` met an AND2
   with no buffer, where r40 has its port buffer ``input366``.
2. The global placement's repair had replaced that port buffer by an inverter
   pair, and the setup repair after the resize step removed the pair. Holding
   the 394 ``input*`` and ``output*`` buffers through that repair left it out,
   because the pair was not among them, and it was still removed. The level's
   stage hashes did not read its own scripts, so a later edit of the hook did
   not run the flow again; its Tcl files are now floorplan inputs.
3. Holding all 432 buffers and inverters on a port's net through the setup
   repair alone kept the pair through placement, and the clock tree stage's
   repair removed it. The hook now keeps them held for the rest of the flow
   and the ECO, and r42 has ``rebuffer9541`` (INVx4) on ``noc_tvalid``. Its
   first ECO round left hold at FF at -2.5 ps, and the second round took it
   to +2.3 ps by the ECO's timer.

The grade's ECO round gave ``u_ingress.skid_data[7]`` its buffer as before
(2 nets routed again), with hold at FF +5.8 ps by the ECO's timer before the
round.

``make metal-floorplan-picture`` drew r42 (SRAMs in yellow, standard cells in
red, spare clusters ringed in cyan):

.. image:: ../doc/anthurium_irb_metal_eco_floorplan.png

Checks on the new databases, in the same clone: ``make metal-eco-check``
(no banned cell; macros, spares, pins and special wiring equal the metal
flow's database), the layout check (86 clusters, 1,376 spares, 1.47% of
93,687 logic cells, farthest logic cell 25.3 um; SLVT 14.9%) and the scan
flush (32 chains of 646 to 647) of r42; ``make fast-checks`` (90 clusters,
1,440 spares, 1.52%, 25.4 um; 0 of 466 pins differ; clock-pin slew 46.9 ps
at TT) and the scan flush (710 to 711) of r43. ``make handoff-metal`` and
``make handoff-fast`` wrote and checked the views of r42 and r43, every
check passing. ``make metal-equivalence`` proved r42's placed netlist equal to
the patched RTL (EQUIVALENT, exit 0, 21 s).

Sign-off
--------

Each level's whole run, ``signoff run signoff/NAME.toml -j 5 --record``, gave
SIGNOFF PASS with the lock check passing (runs/release_1_7_signoff.txt), two
at a time:

==================  ==========  ==========  ==========  ==================
figure              r35         r36         r42         r43
==================  ==========  ==========  ==========  ==================
checks passed       28          29          29          28
setup, SS           +52.6 ps    +66.3 ps    +61.1 ps    +52.2 ps at 0.8 ns
hold, FF            +0.9 ps     +2.7 ps     +2.1 ps     +5.5 ps
power               172.2 mW    175.4 mW    174.9 mW    141.3 mW
mutants             30 of 30    30 of 30    30 of 30    30 of 30
control mutants     19 of 20    19 of 20    19 of 20    19 of 20
==================  ==========  ==========  ==========  ==================

The runs recorded the figures of r42 and r43 in runs/signoff.csv; those of
r35 and r36 did not change. Every figure of the r35 and r36 reports equals
release 1.6's except two that the longer ``test=noc_reset`` moves: the
longest bench run (``bench_max_cycles``, 165,787 to 217,503 core cycles) and
the bench's simulation time. The bench and gate-level checks ran the new
cuts on the RTL and on the synthesized and routed netlists of every level.
The control survivor is the known one, the reset of the activation source's
entry count, which ``make mutant-proof`` proves unobservable from reset (not
run again: the module did not change).

``signoff run signoff/NAME.toml --release``, each with its own ``--out``, then
passed in the same clone (f5d8fea with the runs/signoff.csv of 07e3145) on
the two levels that chip integration takes, side by side: r43 (29 checks, 47 minutes at ``-j 5``) and r42 (30
checks, 36 minutes at ``-j 6``), each record check finding 17 of 17 figures
as recorded in runs/signoff.csv. The release runs of r35 and r36 were not
run.
