RTL freeze
==========

The RTL is frozen at commit c283728, the three-stage pointwise scale. Every
later commit leaves rtl/ as it is, and every change from here on needs a
reason from a report, a review or a failing test.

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
