source $::env(FLOW_ROOT)/flow/pre_cts.tcl

# FRAME-BUFFER READ GATES
# Each frame bank's read-data clock gate goes beside the middle of the read
# registers that it clocks before the tree is built. Left where placement put
# it, up to 45 um away, it made the builder bridge the gap with a deep branch
# that reached those registers 19 ps early at FF in the release.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_fbuf.g_macro*u_rdata_gate.u_icg} [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  $inst setLocation $x $y
  incr moved
}
detailed_placement
utl::info FLW 951 "frame-buffer read gates placed at their registers: $moved"
