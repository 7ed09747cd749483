r11: landing bars and the pooling store's pins
==============================================

The flow of r10 with the M7 bars under the supply landings, a soft placement
blockage 4 um wide in front of the pooling store, and layer adjustments of
0.15 on M4 and M6. Synthesis ran again from the committed sources, so the
netlist is not exactly r09's.

Global route ended with 54 gcell edges over their adjusted capacity, all with
free tracks (r10: 142). Every Min Area marker was gone, and the rest stayed
exactly as in r10::

  Violations left: 179 Metal Spacing on M4, 77 Short on M4, 51 Lef58EolKeepOut on M4,
  24 Lef58EolKeepOut on M5, 13 Short on M5, 7 Cut Spacing on V5, 6 Lef58SpacingEndOfLine on M5

The final report then stopped in extraction on the shorts
(``RCX-0577 83 faults of the layout; no parasitics are kept``).

The routed nets showed the cause. On the failing pins the router went up
from M4 to M5 and M6 right on the pin, which is centred on an M5 track
(x = 363.756 um), and drew a min-area patch on the pin that reaches east
into the macro, toward its M4 supply bars and obstruction::

  - _022798_ ( u_pool.u_sram.u_macro rdata_out[58] ) ...
    + ROUTED M4 ( 363756 208092 ) RECT ( 11 -12 61 12 )
    NEW M5 ( 363756 208092 ) ( * 208592 )

Pins 0.144 um apart then leave no room for the M5 line ends and V5 cuts.
The blockage changed nothing, and neither did three router settings tried on
the r11 global routes: wires off the tracks, vias kept inside M4 pins, and
the pin nets held to M2 to M4 (268 violations left).

With the store moved west by 0.024 um, half an M5 pitch, its pins lie between
M5 tracks. On the same global routes the router then reached every pin on M4
and finished with no violation. macros.tcl places the store so, and the
blockage was dropped.

=====================  ======  ======
Figure                 r10     r11
=====================  ======  ======
Overflow (edges)       142     54
Router violations      13,604  370
Min Area on M7         13,244  0
=====================  ======  ======
