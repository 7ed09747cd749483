RTL of the 1,250 MHz grade
==========================

The grade runs ``core_clk`` at 0.8 ns. Its RTL keeps rtl/ as frozen at ab7247f
and holds only the modules that change, under the same names in rtl_fast/, so
that ``diff rtl/X.sv rtl_fast/X.sv`` shows each change.
designs/anthurium_irb_fast.json names rtl_fast/ for those modules and rtl/ for
the rest, with the core clock at 0.8 ns and the bench compiled with the
revision 1.2 expectations (``tb/revision_1_2``). The decoder carries revision
1.2 as written RTL (eco/revision_1_2.patch applied to a copy, then edited as
below).

Every class under 137.5 ps of setup slack in the released reports fails at
0.8 ns. Each class that the RTL can shorten was given another register where
its product or sum is built, with the operand registers left where they are.
A weight still reaches the multipliers at most four cycles after its bank
read, and the 32-bit accumulate loop is still one cycle.

Changes by module
-----------------

=========================  ==========================================================  =======
module                     change                                                      cycles
=========================  ==========================================================  =======
anthurium_mac_column       The 8x8 product is split into the weight times the low      +1
                           (unsigned) and the high (signed) nibble of the activation,
                           registered under their own clock gate, then summed into
                           the product register.
anthurium_mac_array        ``TAIL`` 4 to 5, so that the capture still lands one cycle
                           after the last product enters the accumulators. An
                           assertion checks that relation against column 0.
anthurium_dw_lane          The tap product is split in the same way, with its own      +1
                           ``clk_partial``.
anthurium_dw_issue         ``partial_load`` joins the lane enables and ``pipe_busy``.
                           ``HOLD_PHASE`` 10 to 11. Ten requantizer stages instead of
                           eight, ``pair_ahead`` stays four cycles ahead of
                           ``pair_valid``, and the word descriptor is taken two
                           cycles after pair 0 is selected, once the last pair of the
                           word before has reached the requantizer outputs.
anthurium_depthwise        Four lane clock gates and ten requantizer stage gates.
                           Assertion that the holding register loads in the cycle
                           after the last tap's accumulate.
anthurium_dw_requantizer   Its 16x8 products are built from registered 16x4 products   +2
                           (``clk_nibble``), and the hard-swish product is split by
                           the gate's nibbles (``clk_term``).
anthurium_scale            The same 16x4 split, one stage more. It serves both the     +1
                           drain requantizer and the pooled average.
anthurium_requantizer      The hard-swish product is split by the gate's nibbles, one  +1
                           stage more. The residual byte is registered as it is, and
                           its zero point is taken a cycle later.
anthurium_gate_scaler      The 9x8 product is split by the gate's nibbles.             +1
anthurium_decoder          Revision 1.2 (``ahead``, ``past_end_error``). ``behind``    0
                           and ``ahead`` are registered as the header is taken,
                           because ``expected`` cannot change before the packet's
                           last decision, and an assertion checks them at every
                           decision. The line size and the bank fit are registered
                           one cycle later inside the CHECK step.
=========================  ==========================================================  =======

The pointwise sum therefore comes one cycle later, its requantized byte three,
the depthwise result three, the first gated projection byte one and the first
pooled average one. Every consumer is paced by valid bits or credits, so
nothing else had to move: the group pacing in the issue counts drain slots
relative to the previous last step, the SE drain check (``drain_left`` at most
5) only gains a cycle of margin, a flush leaves at most three products in the
columns, which the next group's first step overwrites, and the act_source FIFO
holds 16 bytes against a loop of about 13 cycles.

The decoder's stale check and the revision 1.2 flag were on one path from
``header_seq`` through the subtract and the decision into ``status_error``.
Taking the flags with the header moves the subtract onto the FIFO read path,
which had 626 ps of slack at 0.9375 ns in r30.

Cycle counts
------------

The reference model takes the grade and the core period
(``python3 model/anthurium_model.py --grade fast --period 0.8``). The grade adds
1 cycle to the sum latency, 2 to the requantizer, 3 to the depthwise results,
1 each to the gate and average latencies, and 1 to the gap between staged SE
groups, because the drain pops parameter entries a cycle later and the staged
parameter fetch then meets the array's pair once more per group.

==============================  ==============  ===================
figure                          model           workload run
==============================  ==============  ===================
released RTL, 0.9375 ns         65,864          65,902
released RTL with 1.2, 0.8 ns   65,864          65,902
grade, 0.8 ns                   65,884          65,924
grade, 1.25 ns                  65,884          not run
==============================  ==============  ===================

The NoC clock does not enter the benchmark figure, because the benchmark
stages its SE weights, and every staged beat is in the banks before the
depthwise tail ends at either period. The model stays about 40 cycles below
the bench, as it did for the release. Against the released RTL the workload
run grows by 22 cycles: 3 in the expansion, 3 more in the depthwise tail, 5 in
FC1, 7 in FC2 and 4 in the projection, read from a scratch copy of the
sequencer that printed its phase pulses. The margin to 68,000 is 2,076 cycles
(3.1%).

Bench runs
----------

The runs below were made on the RTL of 6456e43. ``make sim-fast``
(tests/fast.mk) runs all twelve runs of the design file in four-state
simulation with assertions at 0.8 ns, logs in build/sim_fast. All
twelve end in BENCH PASS: workload, random, largest, strips, packed,
noc_reset, core_reset, stress, errors, fbuf_full, lbuf_row and missing. The
same target with the release 1.1 decoder in place of the grade's fails in
noc_reset, core_reset, errors and missing, the runs that check revision 1.2.

``signoff run signoff/anthurium_irb_fast.toml --only design,bench`` passed
design (14 of 14) and bench (16 of 16), with bench_layer_cycles 65,924.

Each new assertion was seen to fire on a bad copy: ``TAIL`` 6 in the array, a
``HOLD_PHASE`` of 12, the word descriptor taken one cycle after pair 0, and a
sequence distance off by one in the decoder.

Open
----

- The first trial placement at 0.8 ns with only the column and lane split
  showed the scale's product add at -29.7 ps (``u_scale.product_q[35]``),
  where synthesis built the 16-bit carry of the 48-bit add as a ripple of
  majority gates. That add is unchanged here and is left to the next trial.
- The reset paths to ``noc_tready`` and ``act_out_tvalid`` are not RTL
  classes and stay with the flow.
- The bench compares its workload figure with the model figure of the shared
  case (65,864), which is the released one. The grade's figure comes from the
  command above.
- The bench does not cover the line-size and bank-fit limits closely: either
  limit moved up by 64 still passes every run, as it does on the released RTL.
- Coverage, mutants and the gate-level runs of the grade were not run with
  the runs above. They ran in the whole sign-offs of r32 and of r33 (runs/fast_signoff.rst),
  with the same figures:
  99.5% of lines and 99.0% of branches, every mutant killed and 95% of the
  control mutants, with one survivor (the reset of the activation source's
  entry count, as in the released levels), and gatesim passed 24 of 24 items.
