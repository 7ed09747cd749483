# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps with the block's
# supply pins on M9. M7 carries no straps: M8 lies over M6, and the two are
# joined by single via landings on free M7 tracks (pdn_landings.tcl).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each M8 strap covers one M6 strap of its net: VDD over a VDD strap, VSS over
# the VSS strap one M6 pitch further up.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.184 -pitch 21.6 -offset -0.143
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAMs' supply pins are M4 bars; the core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}
