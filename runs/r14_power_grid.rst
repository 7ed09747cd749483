r14: power grid and clock slew
==============================

The flow of r13 with two changes, built in a trial folder on the RTL before
the sequencer fix. Neither the placement nor the SRAM clock buffers changed.

Drop
----

The sign-off IR run on r12 (sources on the M9 strap centres, 3.5 mW for each
fakeram_256x128 and 2 mW for the register file) put both rails' worst point
at the pooling store in the north-east corner. The drop map
(``ir/NET.voltage.csv``) showed three causes along the way from the bumps:

- M8 stopped at the outermost M9 strap of each net, so the last 9 um (VSS) and
  20 um (VDD) of the east edge, where the pooling store stands, hung on M6
  alone.
- The VSS M8 strap of each pair lay over a VDD M6 strap half the time, so only
  every second M6 strap of a net reached M8 at all.
- The register file's M4 bars were crossed by one or two 0.12 um M5 straps of
  each net over its 8.36 um width.

Away from that corner the drop is far lower. On r23, with the same grid, the
next region on VSS lies along the south edge between x 225 and 250 um at
5.8 mV, and on VDD around x 225 to 250 um, y 175 to 200 um at 4.9 mV, so the
corner alone set the limit and the SRAM rows were not near it.

The grid now has the M6 straps of the two nets half a pitch apart, an M8 strap
over every M6 strap of its own net that runs to the core edge, a second set
of 2 um M9 straps between the bump straps, and a macro grid over the pooling
store with an M5 strap of each net every 1.08 um. The bump map is unchanged.
The grid has 54,827 landings between M6 and M8.

======================  ==========  ==========  ==========
Rail                    r12         r14         r23
======================  ==========  ==========  ==========
VDD worst drop          4.99%       0.85%       0.82%
VSS worst drop          8.40%       2.27%       2.27%
======================  ==========  ==========  ==========

All figures are from ``signoff run --only power,ir`` on each layout. The VSS
worst point stays in the north-east corner (standard cells at 14.8 mV between
x 350 and 375 um, y 200 and 233 um, and the pooling store's pins at 15.9 mV),
which the bump map leaves without a VSS bump within about 44 um. The limit is
2.5%, so the margin on VSS is 0.23 points.

Clock slew
----------

The tree builder now aims at 50 ps of slew for every clock net at the slow
corner (``-max_slew 50``). The worst clock-pin slew at the typical corner,
over every sink, fell from 64.6 ps (r13, the clock gate of the pooling sum) to
43.6 ps.

Hold
----

With the SRAM clock buffers of r13 at the registers' depth, hold repair after
the tree met these endpoints under the 10 ps margin:

==========  =========  ==============
Class       Endpoints  Time to add
==========  =========  ==============
scan        1,708      9.4 ns
functional  852        10.1 ns
SRAM input  2,517      82.0 ns
==========  =========  ==============

The SRAM inputs dominate: their Liberty asks for 50 ps of hold at every corner,
against about 30 ps from a register's clock to the pin at the fast corner. The
repair inserted 11,754 hold buffers after the tree and 3,559 after global
routing. Detailed routing ended with no violation.
