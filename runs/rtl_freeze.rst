RTL freeze
==========

The RTL was first frozen at commit c283728, the three-stage pointwise scale.
One change followed, with its reason from a failing test: ab7247f keeps the
sequencer's record of a finished late load from the layer start, since a
staged layer can finish its LATE packet during FC1 and then hung (test=missing,
a listed miss in the design review until the fix). The RTL is frozen again at
ab7247f. Every later commit leaves rtl/ as it is, and every change from here on
needs a reason from a report, a review or a failing test.

The reports behind the freeze:

- The first whole sign-off run (r12) passed slack in every mode and corner
  (setup +81.6 ps at the slow corner, hold +1.7 ps at the fast one), bench,
  gatesim, equiv, rtl, crossings and structure. Its failures (clock slew and
  one port register's skew at the SRAM clock pins, and the IR sources) are in
  the clock tree and the sign-off configuration, not in the RTL.
- Coverage over the nine bench runs is 99.2% of lines and 98.6% of branches
  (run at a15ad81), so it joins CI from here on.
- The mutant check catches 30 of 30 drawn mutants and 19 of 20 in control
  logic; the survivor is recorded in the sign-off function record.

The multiplier and broadcast paths keep 5% of the period in setup slack at
placement (+62.8 ps in r09) as the plan asks for the kit update. At sign-off
the worst setup path, a depthwise product, has +81.6 ps.

The database frozen for the kit update is r27: the flow at 1d55fff and the RTL
at ab7247f, signed off whole with SIGNOFF PASS (``runs/r27_frozen_database.rst``).
Its worst setup path, a column product, has +65.3 ps at the slow corner.

Release 1.2 leaves rtl/ at ab7247f. Revision 1.2 of the specification is one
patch to it (eco/revision_1_2.patch), with its reason from the revision 1.2
bench, which fails on the frozen RTL in the listed cases
(runs/revision_1_2_bench.rst). The build applies the patch to a copy, which is
the design of the metal fix's level, and the fix puts the change on the
kit-update database with spare cells and wiring alone (runs/r31_metal_fix.rst).
