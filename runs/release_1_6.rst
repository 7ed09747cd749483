Release 1.6: staged-group assertion, sign-off of r35 to r41 again
=================================================================

Release 1.6 mends the assertion that release 1.5 added to the issue unit
with the staged FC1 repair. It failed on legal input and stopped every
simulation in which assertions run. The logic that it guards is unchanged,
and no database was laid out again. All builds and sign-off runs below ran in
one clean clone of main at 12e398b (the sign-off runs at d31a044, whose two
later commits change only the simulation make include and the revision
check), with the lock beside it.

Fault
-----

The case is a staged layer of H 2, W 2, 1-3-44 channels, Csq 18, stride 2,
with its SE weights from ``se_base`` 529. FC1 is one group. Once its last
step has issued, ``stage_done_q`` is set, and the issue unit waits at the
first step of a group beyond the last one. Its check then sets
``group_staged_q`` for that group, because the partly staged FC2 reaches past
the group's limit (545), and the flag holds until a flush or init. A
``noc_rst_n`` that cuts FC2 with beats still in the FIFO takes ``stage_end``
back to 537, FC2's first pair-word. FC1 is complete, so ``se_abort`` comes
with ``se_abort_fc1`` low and rightly flushes nothing, but the assertion::

  stage_mode && group_staged_q && !flush |-> stage_end >= group_limit - 11'(step_q)

fails in every cycle until the FC1 phase ends. The frame is right, and FC2 is
staged again when it is resent.

The assertion now also requires ``!stage_done_q``. After the last group has
issued, no group reads a staged pair-word, so there is nothing left to check.

Test
----

The resets case gained six layers of that shape (seeds 1321 to 1326, layers
26 to 31), and ``test=noc_reset`` ends with a cut of each: ``noc_rst_n`` for
five ``noc_clk`` cycles, asserted 0 to 5 ``noc_clk`` cycles after the last
FC2 beat is taken at the port, with the streams running without gaps. Each
layer must complete within 12,000 core cycles of its reset, and the output
checker compares every frame with the model.

=====================  ===========================================  ============
run                    508f1d8, the test before the mend            12e398b
=====================  ===========================================  ============
four-state, released   exit 1, the assertion failing 30, 28 and 27  BENCH PASS
RTL                    times at offsets 0, 1 and 2, and not at 3
                       to 5
four-state, grade RTL  exit 1, 27, 25 and 24 failures at offsets 0  BENCH PASS
at 0.8 ns              to 2 (``make sim-fast`` fails)
four-state, patched    85 failures at offsets 0 to 2, yet passed    BENCH PASS
RTL                    by ``make sim-revision`` (see below)
sign-off bench, only   test=noc_reset fails: "Assertion failed in   16 of 16
design and bench       anthurium_irb_tb.dut.u_pointwise.u_issue"    items pass
=====================  ===========================================  ============

The layers cut at offsets 3 to 5 pass before the mend as well. Their signals
were not probed; the likely reason is that FC2 has left the FIFO whole when
the reset reaches the core, so nothing is cut. The sign-off bench ran the
configuration of ``anthurium_irb``.

The mended assertion still catches what it was written for. With the FC1
flush removed (``se_abort_fc1`` taken as 0 in the pointwise unit's flush, the
mutant of RR-6), ``test=noc_reset`` exits 1 with 768 assertion failures, 96
in each of 8 of the 19 layers of the staged FC1 sweep.

Revision check. ``make sim-revision`` and ``make revision-check`` judged a
run by its last lines alone, and the simulator prints BENCH PASS after a
failed assertion. At 508f1d8 the patched RTL thus passed ``test=noc_reset``
with 85 assertion failures in its log. Each run now keeps the simulator's
exit status beside its log, and the check fails a run whose status is
missing, not a number, or not 0. At 508f1d8 ``make sim-revision`` then fails
on ``test=noc_reset`` (exit status 1), and a copy of the release 1.1 logs with
one status file deleted, one set to ``x`` and one set to 1 fails those three
runs and no other.

Databases
---------

The RTL change is inside an assertion, which synthesis does not read. All
four databases were built again from 12e398b with ``NUM_CORES=4``, as the
release 1.5 ones were, and every routed DEF and netlist (r35, r36, r40, r41)
equals release 1.5's byte for byte. The runs keep their names. After the
sign-off runs, ``make handoff`` and ``make handoff-fast`` wrote the views of
all four databases in the same clone at 89a98c4 and passed their checks. Of
the 48 files that they hand over, 44 equal release 1.5's byte for byte, and
the four GDS files differ only in the dates in their library and cell
headers (compared record by record with those dates taken out).

Sign-off
--------

Each level's whole run, ``signoff run signoff/NAME.toml -j 6 --record``, gave
SIGNOFF PASS with the lock check passing (runs/release_1_6_signoff.txt). The
runs took 48 to 52 minutes, two at a time:

==================  ==========  ==========  ==========  ==================
figure              r35         r36         r40         r41
==================  ==========  ==========  ==========  ==================
checks passed       28          29          29          28
setup, SS           +52.6 ps    +66.3 ps    +64.3 ps    +53.0 ps at 0.8 ns
hold, FF            +0.9 ps     +2.7 ps     +1.2 ps     +2.2 ps
power               172.2 mW    175.4 mW    174.1 mW    141.6 mW
lines               99.47%      99.47%      99.47%      99.49%
branches            98.95%      98.95%      98.95%      98.96%
mutants             30 of 30    30 of 30    30 of 30    30 of 30
control mutants     19 of 20    19 of 20    19 of 20    19 of 20
==================  ==========  ==========  ==========  ==================

Every figure of the four reports equals release 1.5's except two that the
longer ``test=noc_reset`` moves: the longest bench run (``bench_max_cycles``,
162,813 to 165,787 core cycles on the released RTL and 177,721 to 181,019 on
the grade) and the bench's simulation time. The runs left runs/signoff.csv
as it was. The bench and gate-level checks ran ``test=noc_reset`` with the
new cuts on the RTL and on the synthesized and routed netlists of every
level. The control survivor is the known one, the reset of the activation
source's entry count, which ``make mutant-proof`` proves unobservable from
reset (``make mutant-proof-bad`` refuses the planted fault; both ran on
12e398b's RTL).

``signoff run signoff/NAME.toml -j 7 --release`` then passed in the same
clone at 89a98c4 on the two levels that chip integration takes, r40 (30
checks, 38 minutes) and r41 (29 checks, 39 minutes), side by side, each
record check finding 17 of 17 figures as recorded in runs/signoff.csv. The
release runs of r35 and r36 were not run.

The release runs were started without their own ``--out``, so they emptied
the whole runs' folders of r40 and r41. The console output of those two
whole runs stays, and the excerpt quotes it. The excerpt of r35 and r36 is
also their console output, so all four read alike, and the release runs are
excerpted from their reports.

Not run in this release: a whole ``make -j 2 signoff`` from a clean checkout
of the final commit (its stages ran one by one as above), ``make
equivalence`` and ``make metal-equivalence`` (release 1.5 proved those flows'
placed netlists; here only the routed databases were compared with release
1.5's, and CI proved the grade's placed netlist at c1cbc35), ``make
fifo-test`` on the unchanged FIFO, the release runs of r35 and r36, and the
DRC deck on windows other than those it draws by default.
