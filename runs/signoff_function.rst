Sign-off function and logic checks before routing
=================================================

These runs of the sign-off command judged the RTL, the bench and the netlists
that exist before routing. Each had its own output folder, and the layout
checks were left for the routed database.

============  ===========================  =======  =====================================
check         on                           verdict  figures
============  ===========================  =======  =====================================
bench         RTL at 362fdcc and later     pass     nine runs; bench_layer_cycles 65,902
mutants       RTL at 519b43b               pass     30 of 30 caught, 19 of 20 in control
coverage      RTL at a15ad81               pass     lines 99.2%, branches 98.6%
gatesim       synthesized and placed       pass     18 of 18 items, three random starts
              netlists of r09                       and all ones each
crossings     placed netlist of r09        pass     0 unlisted in func and scan_capture
structure     placed netlist of r09        pass     6 listed lockup latches
size          synthesized netlist of r09   pass     synth_cells 64,944
============  ===========================  =======  =====================================

The mutant survivor left in control logic is the reset of the pointwise
activation source's entry count (rtl/anthurium_act_source.sv). The activation
source alone is not equal to that mutant from reset, since its available flag
shows the unset count as soon as reset ends. In the pointwise unit the count
is cleared by the phase start before any phase runs, and ``make
mutant-proof`` proves that no input sequence starting with a reset can show
the mutant there. The proof has two parts:

- The equivalence checker shows, register by register, that the issue logic
  reads the available flag only while a projection or SE phase runs. The
  unit's source is checked to connect the flag to the issue logic alone.
- A property check (SymbiYosys, ABC's PDR) on the original unit, with the
  mutant's count kept beside its own, proves that the two counts agree
  whenever such a phase runs. The FIFO's push and pop and the phase done
  flags are left free, so the result holds whatever values they take.

Both parts passed, in about 5 s together. The equivalence checker run on the
whole unit against the mutant gave no answer after 1,385 s, because it found
no relation between the two counts, which is why the proof is split. The bad
case, ``make mutant-proof-bad``, loses the count's clear by the phase start
instead. The property check refuses it with an 8-step counterexample, and the
equivalence checker finds a real difference on the whole unit against that
mutant (wb_prd_en, 44 cycles after reset, in 105 s). There is no sequence to
add to the bench. Two earlier survivors (the width of a strip of 128 columns
and more, and an odd byte address at a pixel start) were answered by two
layers added to the random case.

The crossing check lists one entry as taken on its reason and not verified:
both resets assert at once into the synchronous resets behind their
synchronizers (1,120 crossings in func). The reset lasts at least four cycles,
so a register caught in its setup window settles before the synchronized
release.

The sign-off command builds the bench without the simulator's assertion option
(its build command line in build/signoff/NAME/bench), so the RTL assertions are
checked by the four-state simulation of the same nine runs (make sim), which CI
runs.
