# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps with the block's
# supply pins on M9. M7 carries no straps: M8 lies over M6, and the two are
# joined by single via landings on free M7 tracks (pdn_landings.tcl).
# The chip's bumps stand 43.2 um apart on every second M9 strap of each net,
# so the drop is set by how far M8 and M9 spread a bump's current. M6 straps
# of the two nets stand half a pitch apart, so that each carries an M8 strap
# of its own net. M8 runs to the core edge, since the east and west ends
# beyond the outermost M9 strap hold the pooling store and the first frame bank.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset -0.143 -extend_to_boundary
# Two sets of M9 straps, 5.4 um apart: the first under the bumps, the second
# between them. 2 um is the deck's widest M9.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 8.8 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 8.8 -pitch 21.6 -offset 9.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAMs' supply pins are M4 bars; the core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

# The pooling store draws the most current of any macro, over a footprint of
# 8.36 um, which the core's M5 straps cross only once or twice a net. A grid of
# its own puts an M5 strap of each net every 1.08 um over its M4 bars.
define_pdn_grid -name pooling_store -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 1.0
add_pdn_stripe -grid pooling_store -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.6
add_pdn_connect -grid pooling_store -layers {M4 M5}
add_pdn_connect -grid pooling_store -layers {M5 M6}
