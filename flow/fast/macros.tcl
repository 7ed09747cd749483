# MACRO PLACEMENT
# The grade keeps the released arrangement (flow/macros.tcl) and moves the
# pooling store down the east edge onto a row of the chip's VSS bumps.
source $::env(FLOW_ROOT)/flow/macros.tcl

# POOLING STORE ON A VSS BUMP ROW
# The pooling store draws the most current for its footprint of any macro,
# and the released place at the north-east corner lies 29 um above the top
# row of VSS bumps (rows every 50.4 um from y = 50.4 um, on the strap at
# x = 373.36 um over the store). At 1,250 MHz with the updated RC, a trial of
# the grade on the released grid read 2.66% of VSS drop there, above the
# 2.5% limit (runs/fast_floorplan.rst). Centred on the row at y = 201.6 um,
# the store sits under a bump's feed points; it stays at the east edge with
# its pins facing the parameter store's channel, and the 19 um band above it
# keeps rows for logic.
set vss_bump_row 201.6
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string first u_pool [$inst getName]] < 0} continue
  set box [$inst getBBox]
  set height [expr {double([$box dy]) / $dbu}]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {floor(($vss_bump_row - $height / 2) / 0.048 + 1e-6) * 0.048}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [$inst getOrient]
  $inst setPlacementStatus FIRM
  utl::info FLW 953 [format "pooling store at %.3f %.3f um, centred on the VSS bump row at %.1f um" \
    $x $y $vss_bump_row]
}
