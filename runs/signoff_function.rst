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
activation source's entry count (rtl/anthurium_act_source.sv). The count is
cleared again by the phase start before the issue logic can read it, so no
input sequence shows a lost reset there. Two earlier survivors (the width of a
strip of 128 columns and more, and an odd byte address at a pixel start) were
answered by two layers added to the random case.

The crossing check lists one entry as taken on its reason and not verified:
both resets assert at once into the synchronous resets behind their
synchronizers (1,120 crossings in func). The reset lasts at least four cycles,
so a register caught in its setup window settles before the synchronized
release.

The sign-off command builds the bench without the simulator's assertion option
(its build command line in build/signoff/NAME/bench), so the RTL assertions are
checked by the four-state simulation of the same nine runs (make sim), which CI
runs.
