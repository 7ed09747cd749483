# CLOCK WIRES
# Clock nets are routed on M5 and above, whose resistance is far below the
# platform's default estimate for clock wires.
set_wire_rc -clock -layer M5
