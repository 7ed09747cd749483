Trials of the 1,250 MHz grade by path class
===========================================

The grade's timing was approached in this order: the path classes of the
released reports that fail at 0.8 ns, the RTL change planned for each, trial
placements at 0.8 ns, and the grade's own flow until its routed database r32
passed sign-off. Slack figures are setup at SS in the functional mode, in ps.
Paths into or out of the SRAMs are estimates, since their timing views are
typical only.

Classes of the released reports
-------------------------------

Every class under 137.5 ps of setup slack in r30's sign-off reports (0.9375 ns,
updated RC) loses that margin at 0.8 ns. ``flow/fast/path_classes.py`` groups
the endpoints of sign-off's timing table by register name (r30 sign-off run,
``timing/func/SS/sta.tsv``). The plan for each class, and where it went:

==============================  ===========  ==============================================  ===========
class (endpoint)                r30 (ps)     fix planned                                     r32 (ps)
==============================  ===========  ==============================================  ===========
decoder line_words              61.0         line size and bank fit registered one cycle     87.1
                                             later inside the CHECK step
pointwise requantizer act_q     73.0         hard-swish product split by the gate's          none under
                                             nibbles, one stage more                         137.5
depthwise requantizer           83 to 114    16x8 products from registered 16x4 products,    59.4 to 78.6
                                             two stages more
u_scale (drain and average)     90 to 128    the same 16x4 split, one stage more             52.1 to 78.3
column products                 93.0         product split by activation nibble inside the   77.8
                                             multiplier, one stage more (partial_*_q)
decoder frame_pixels            103          left as it is: the period change is below its   81.7
                                             margin once the stage ahead is shorter
average                         106 to 113   the 16x4 split                                  55.8 to 79.2
gate_scaler                     113.7        9x8 product split by the gate's nibbles         72.6 to 126.7
decoder stage_words             115          left as it is                                   87.1
decoder fc2_length              120          left as it is                                   93.5
last_origin                     123          left as it is                                   none under
                                                                                             137.5
fetch_residual                  132          left as it is                                   98.8
column accumulate (acc)         133          the 32-bit loop stays one cycle; add and hold   70.3
                                             select with RVT or LVT flops
status / packet_error (r31)     53.8         stale check and revision 1.2 flags taken with   88.5, 100.7
                                             the header (see the RTL record)
==============================  ===========  ==============================================  ===========

The r32 column comes from the whole sign-off run of r32 (``timing/func/SS/sta.tsv``
of ``signoff run signoff/anthurium_irb_fast.toml --record``): 1,784 of 51,233
setup endpoints in 154 classes lie under 137.5 ps, the worst at +52.1 ps
(``u_scale.product_q``). The depthwise lanes' accumulators are at +65.5 ps.
The column accumulate loop, kept at one cycle, has +70.3 ps at 0.8 ns from the
product register through the 32-bit add and the hold select.

Trials
------

The trials below were run before r32 on the then current RTL and flow; their
build folders were not kept, and the figures are those their logs printed.

=========  ==================================  ================  ===================================================
trial      RTL and floorplan                   placed WNS (ps)   worst class and what it led to
=========  ==================================  ================  ===================================================
trial 0    released RTL with revision 1.2,     -51.7             noc_tready from noc_rst_n (-51.7); inside the core
           r29's die, 0.8 ns                                     u_scale.product_q at -33.0: the 16-bit carry of the
                                                                 48-bit add built as a ripple of majority gates; led
                                                                 to the 16x4 split of the scale
trial 1    314dd77, r29's die                  -67.0             noc_tready (-67.0), u_scale -32.2; the reset path
                                                                 to the handshake outputs is a placement matter:
                                                                 led to port_gates.tcl, which puts the AND and
                                                                 multiplexer at the pin
trial 1b   trial 1 routed, released grid       sign-off +52.8    hold +7.3, port skew 16.1 ps, clock slew 36.5 ps,
                                                                 power 207.1 mW; IR 0.96% VDD and 2.66% VSS
                                                                 (over 2.5%): led to the pooling store's move
                                                                 onto a VSS bump row (runs/fast_floorplan.rst)
g1         grade RTL (6456e43), grade die,     -20.5             -14.1 after the clock tree; 6,929 hold buffers;
           spares after placement                                80 clusters of 1,360 spares
g2         g1 with spare sites reserved        -12.2             -7.8 after the clock tree; 10,578 hold buffers;
           before global placement                               16 clusters added after placement, 7 of them in
                                                                 north-row channels: led to the row fix in
                                                                 spare_sites.tcl
r32        c55f01d                             +40.0             sign-off setup +52.1 (runs/fast_signoff.rst)
g3         r32's flow, grade grid over the     +40.0             +38.5 after the clock tree; hold before repair
           stores, two SRAM clock delay                          after the tree 2,860 scan, 910 functional and 160
           stages                                                SRAM endpoints (r32: 2,143, 930, 628); 4,951 hold
                                                                 buffers at the tree; pooling store 9.8 mV VDD at
                                                                 the tree stage (r32 11.3): led to the store's move
ab         r32's placement, clock tree step    (r32's)           SRAM class 628 to 0 endpoints, scan and functional
           alone with two SRAM clock delay                       unchanged; 3,446 hold buffers at the tree against
           stages                                                4,469: the SRAM lead is the cause (below)
g4 (r33)   g3 with the pooling store centred   +53.5             +32.0 after the clock tree; 30 + 3,321 + 4,164 =
           between a VDD and a VSS bump row                      7,515 hold buffers; pooling store 8.9 mV VDD and
                                                                 7.1 mV VSS at the tree stage (runs/fast_signoff.rst)
=========  ==================================  ================  ===================================================

g3, ab and g4 were built at NUM_CORES=6 into their own build folders (ab in a
copy of r32's folder, with the flow's clock tree step alone run again). The
drop figures of this table are the power run before routing
(``make fast-grid-power``, runs/fast_floorplan.rst).

The placed WNS is the flow's own figure at the end of repair after placement
(3_4_place_resized.log), with 5% OCV and 30 ps of uncertainty. r32's +40.0 ps
is the repair's 40 ps aim, 5% of the period, reached; its worst endpoint there
was ``u_scale.high_by_high_q[23]``.

The hold-buffer counts of g1 and g2 are as their logs were read then; which
repair stages they summed was not kept, so they are not compared below.

Hold buffers
------------

r32 in its own flow: the repair inserted 41 hold buffers after placement,
4,469 after the clock tree and 4,529 after global routing, 9,039 in all, and
the routed DEF holds 9,039 cells named as hold buffers: 16% more than r29
(7,809) and 51% more than r27 (5,994).

The cause is the SRAMs' clock lead. The flow gives the SRAMs a tree of their
own behind a chain of delay buffers from the register tree's root, so that
they are clocked ahead of the registers, as their inputs need 50 ps of hold at
every corner (runs/r23). With the released three buffers, the grade's SRAM
tree came out 166 to 172 ps deep against 140 to 145 ps in r29, and its
register tree 297 to 313 ps against 290 to 300 (the tree builder's CTS-0901
lines), so the SRAMs were clocked about 17 ps less ahead. The figures that
show it, each from the run named:

======================================  ==========  ==========  ==========  ==========
figure                                  r29         r32         ab          r33 (g4)
======================================  ==========  ==========  ==========  ==========
SRAM clock delay stages                 3           3           2           2
SRAM inputs under the hold margin       0           628         0           0
before repair after the tree            (0 ns)      (1.96 ns)   (0 ns)      (0 ns)
scan endpoints under it                 2,507       2,143       2,143       1,997
functional endpoints under it           1,108       930         930         967
hold buffers after the tree             3,802       4,469       3,446       3,321
hold buffers after global routing       4,007       4,529       not run     4,164
hold buffers in front of macro inputs   127         1,543       not run     711
in the routed layout
======================================  ==========  ==========  ==========  ==========

The r29 column comes from the clean rebuild of r29 at 922b53e (its flow logs,
and ``flow/fast/report/macro_paths.tcl`` run on its routed database with its
sign-off parasitics); the others from each run's flow logs and ``make
fast-macro-paths``. ab is r32's placement with only the tree step run again
with two stages: the SRAM class went to zero and the scan and functional
classes did not move, so the stage alone saved 1,023 buffers at the tree. The
grade now uses two stages (flow/fast/config.mk); r33 has 30 + 3,321 + 4,164 =
7,515 hold buffers, 4% fewer than r29. The rest of the difference from r27
is the spare clusters' share (runs/r29_spare_cells.rst).

The SRAM trees were then read in the tree step's databases (``4_1_cts.odb``)
of r29's rebuild at 922b53e and of r32. Both have 29 buffers for the 23 SRAM
clock pins, 22 of them leaf buffers, but the tree builder put one more level
at the top of the grade's tree: a BUFx16f (``clkbuf_0_clknet_sram_root_0``)
31 um below the SRAM root buffer, which then splits in two, where r29's root
buffer drives three branch buffers itself. Path depth is 4 against 3
(CTS-0102) and wire 1,456 against 1,400 um; the extra level is the 26 ps.
The tree builder's log gives no reason for it. The grade's die is 3.7% larger
and its flow estimates with the updated RC; which of these, if either, led to
the extra level was not tried.
