Power recovery of the 1,250 MHz grade
=====================================

Release 1.3 signed off the grade as r33 at 207.0 mW at the benchmark workload,
where the released 1,066.7 MHz part (r31) draws 175.2 mW. Release 1.4 brings the
grade to at most 175.0 mW, stated macro power included. The goal stands in the
grade's sign-off configuration, so every whole run of the level judges it. All
power figures are the sign-off command's workload power at TT, with the typical-only
SRAM views and the stated macro power, so they are estimates.

r34 is the grade with a clock gate in front of every macro clock pin (flow at
e95a594, grade RTL at 8db6779). Its power comes to 142.2 mW.

Where the power went in r33
---------------------------

The table splits the instance table of r33's sign-off run in the clean clone at
f276dc7 (``make signoff``), written by ``flow/power_breakdown.py`` with the run's
report. The r34 column comes from ``signoff run signoff/anthurium_irb_fast.toml
--only slack,electrical,power,ir`` on r34, which runs the same workload
simulation and power analysis as a whole run.

==========================================  ========  ========
part                                        r33 (mW)  r34 (mW)
==========================================  ========  ========
macros, Liberty                             80.6      15.5
macros, stated power                        88.7      88.7
registers                                   17.4      17.4
other logic                                 10.2      10.4
clock buffers                               9.1       9.0
clock gates                                 0.3       0.4
hold buffers                                0.5       0.5
spare cells                                 0.3       0.3
total                                       207.0     142.2
==========================================  ========  ========

By unit, for the parts whose cells keep their unit's name (combinational cells
of the flat netlist do not):

============  ================  ============  ==========  ================  ============  ==========
unit          r33 macros (mW)   clock gates   registers   r34 macros (mW)   clock gates   registers
============  ================  ============  ==========  ================  ============  ==========
u_wbank       28.24             0.01          1.14        8.66              0.07          1.13
u_fbuf        27.94             0.01          0.18        1.23              0.01          0.18
u_lbuf        13.99             0.00          0.22        1.43              0.01          0.22
u_pool        6.88              0.00          0.12        2.50              0.02          0.12
u_prm         3.51              0.00          0.19        1.63              0.01          0.18
u_pointwise                     0.24          12.70                         0.24          12.77
u_depthwise                     0.03          2.27                          0.03          2.28
u_decoder                       0.00          0.45                          0.00          0.45
============  ================  ============  ==========  ================  ============  ==========

Leakage is 2.97 mW in r33, of which 2.84 mW is the macros' own (129 uW each in
their Liberty views). The standard cells leak 0.14 mW at TT (0.11 mW of it
SLVT), so swapping threshold voltages could gain at most that, and was not tried.
The 7,515 hold buffers draw 0.5 mW. Neither part shows a gain worth a change.

Macro clocks
------------

Each macro's Liberty view charges 1.345 pJ on each edge of its clock pin, with no
condition on the chip enable, and every macro was clocked every cycle: 3.36 mW a
clock pin at 1,250 MHz, 77.4 mW on the 23 pins. ``flow/macro_clock_saving.py``
counts the cycles in which each macro's registered access (or the register file's
read or write enable) is set in the workload run, and estimates the saving of a
gate on its clock as the pin's power times the share of cycles without an access.
The weight banks' share includes the pointwise parameter reads on the second pair
(PR-2 of the design review). The measured column compares the macros' internal
power of the two runs above.

========  ======  ====  ===========  ==========  ===========  ==========  ===========
memory    macros  pins  accesses     r33 (mW)    saving,      r34 (mW)    saving,
                                                 estimate                 measured
========  ======  ====  ===========  ==========  ===========  ==========  ===========
u_fbuf    8       8     3,920        26.90       26.70        0.20        26.70
u_lbuf    4       4     17,960       13.45       12.56        0.90        12.56
u_pool    1       2     47,200       6.73        4.38         2.36        4.38
u_prm     1       1     29,550       3.36        1.89         1.47        1.89
u_wbank   8       8     147,288      26.96       19.57        7.40        19.57
all       22      23                 77.42       65.10        12.32       65.10
========  ======  ====  ===========  ==========  ===========  ==========  ===========

The accesses are counted over the 67,562 core cycles of the run (the table's
counts add the macros of a memory and, for the pooling store, its read and its
write port). The estimate and the measurement agree to the hundredth of a mW,
because the Liberty views charge a fixed energy on every clock edge. The plan's
estimate was about 65 mW and 142 mW for the grade.

Clock lead with the gates
-------------------------

The gate (ICGx8DC, in a wrapper of its own beside the macro pin) adds 49 to 57 ps
at SS and 28 to 29 ps at FF between the SRAM tree and the macro pin. The lead is
the mean clock arrival at the core_clk registers less the arrival at each macro
clock pin, from ``make fast-sram-lead`` (``flow/fast/report/sram_lead.tcl``) on
each database named, one corner a session. The tree-stage rows use placement
parasitics; the routed row uses the clock check's extraction.

===================================  ==============  ==============  ==================  ============
database                             lead SS (ps)    lead FF (ps)    hold buffers after  in front of
                                                                     the tree            macro inputs
===================================  ==============  ==============  ==================  ============
r33 at the tree, no gate, 2 stages   87.0 to 91.0    41.7 to 55.7    3,321               711
t0, gates, no stage                  124.1 to 135.3  78.1 to 97.0    4,627               19
t1, gates, 1 stage                   110.2 to 121.4  68.9 to 87.7    3,077               30
t2, gates, 2 stages                  95.5 to 107.8   58.9 to 78.4    2,967               34
r34 routed (as t2)                   96.2 to 110.5   64.3 to 75.8    7,378 in all        34
===================================  ==============  ==============  ==================  ============

t0 to t2 ran in a copy of the project that held the drafts of r34's RTL and
hooks (the register file's assertion not yet written, which synthesis does not
read): one placement, with the tree step run again for each (``make fast-cts``
with ``SRAM_CLOCK_DELAY_STAGES`` set). r34, built from the committed files,
repeats t2 to its tree step (the same hold classes and 2,967 hold buffers) and
carries it on to the routed database. No macro input was under the 10 ps hold margin before repair in any of
them. With no stage the lead rose to 124 ps at SS, and 1,254 functional endpoints
were under the margin before repair against 948 with two stages, for 1,660 more
hold buffers; which registers they were was not traced. Two stages stay.

The lead came out larger than the plan expected (PR-3 of the design review),
because the register tree of this placement is slower: 331.9 to 344.2 ps at the
tree builder's slow corner, against 299.3 to 313.0 ps in r33, at the same depth
of 8 to 10 levels. Moving the gates beside their pins makes the builder choose a
weaker root away from the port (runs/r34_signoff.rst). The SRAM tree has
4 levels and 11 buffers over the 23 gate clock pins, against 29 buffers over the
23 macro pins in r33. The gates stand 2.5 to 4.6 um from their pins, and the
macro pins' transition is at most 41.1 ps at SS and 18.8 ps at FF in r34.

Registers
---------

``flow/register_groups.py`` lists each register group of the instance table with
the share of cycles in which its clock pin toggles and in which its output
changes. The largest groups are already behind clock gates: the array's
accumulators, products and operands (clocked in 93.6% of the cycles), the weight
banks' read registers (26.9%) and the depthwise lanes (26.1%). The groups that
are clocked every cycle and change in fewer than 5% of them number 312, with
2,067 flops and 3.1 mW in r33. The largest of them:

=============================================  =====  ====  ==================
group                                          flops  mW    enable in the RTL
=============================================  =====  ====  ==================
``u_pointwise.u_act_source.fifo_q``            128    0.19  push, per entry
``u_pointwise.u_packer.act_out_tdata``         128    0.18  output handshake
``u_pointwise.u_gate_writer.pool_wr_data``     64     0.10  write
``u_fbuf`` wrappers' ``addr_q``                64     0.09  ``en``
``u_wbank`` wrappers' ``addr_q``               64     0.10  ``en``
=============================================  =====  ====  ==================

None of them was gated in this release. Together they would save about 0.5 mW,
under 0.4% of r34's power, less the gates' own power (about 2 uW each). The first
three units have no test enable port, which a gate needs, and ``act_out_tdata``
are port registers under the 40 ps skew limit. This is listed as open in the
README.

Result
------

r34 meets the goal with 32.8 mW to spare. The whole sign-off run of r34 is in
runs/fast_signoff.rst.
