# MACRO PLACEMENT
# The grade keeps the released arrangement (flow/macros.tcl) and moves the
# pooling store down the east edge, between a row of the chip's VDD bumps and
# a row of its VSS bumps.
source $::env(FLOW_ROOT)/flow/macros.tcl

# POOLING STORE BETWEEN A VDD AND A VSS BUMP ROW
# The pooling store draws the most current for its footprint of any macro
# (about 33 W/mm2 against 5.5 for an SRAM in the grade's power run), and its
# drop follows the distance to the nearest bumps of each net. The chip's VDD
# bump rows stand at y = 25.2 um and every 50.4 um, the VSS rows half a pitch
# higher, and the store's column at the east edge has a VDD bump strap 8 um
# west of it (x = 362.56 um) and a VSS one over it (x = 373.36 um). At the
# released place in the north-east corner (centre 220.8 um) a trial read 2.66%
# of VSS drop; centred on the VSS row at 201.6 um (r32) it read 1.13% VSS and
# 1.61% VDD, 25.2 um from both VDD rows (runs/fast_floorplan.rst). Centred
# midway between the VDD row at 176.4 um and the VSS row at 201.6 um, it is
# 12.6 um from a bump row of each net. It stays at the east edge with its pins
# facing the parameter store's channel.
set vdd_bump_row 176.4
set vss_bump_row 201.6
set centre [expr {($vdd_bump_row + $vss_bump_row) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string first u_pool [$inst getName]] < 0} continue
  set box [$inst getBBox]
  set height [expr {double([$box dy]) / $dbu}]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {floor(($centre - $height / 2) / 0.048 + 1e-6) * 0.048}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [$inst getOrient]
  $inst setPlacementStatus FIRM
  utl::info FLW 953 [format "pooling store at %.3f %.3f um, centred at %.1f um between the bump rows" \
    $x $y $centre]
}
