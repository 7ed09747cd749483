# POWER GRID OF THE 1,250 MHZ GRADE
# The released grid (flow/pdn.tcl), and a grid of its own over the parameter
# store as the pooling store has: an M5 strap of each net every 1.08 um over
# its M4 bars, so that its current reaches M6 over many more crossings than
# the core's M5 straps, one or two of each net over its 16.72 um, give. The
# power run of the grade put the two stores' current densities highest of any
# place in the core (runs/fast_floorplan.rst); pdn_landings.tcl adds M6 straps
# and landings over both.
source $::env(FLOW_ROOT)/flow/pdn.tcl

set parameter_stores {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string first u_prm [$inst getName]] >= 0} {
    # The grid builder takes instances as regular expressions of their names,
    # escapes included.
    set name [$inst getName]
    lappend parameter_stores "^[regsub -all {[][\\.$^*+?(){}|]} $name {\\&}]\$"
  }
}
if {[llength $parameter_stores] != 1} {
  utl::error FLW 960 "power grid: one parameter store expected, [llength $parameter_stores] found"
}
define_pdn_grid -name parameter_store -voltage_domains CORE -macro -instances $parameter_stores -halo 1.0
add_pdn_stripe -grid parameter_store -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.6
add_pdn_connect -grid parameter_store -layers {M4 M5}
add_pdn_connect -grid parameter_store -layers {M5 M6}
