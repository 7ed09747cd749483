# CLOCK WIRES
# Clock nets are routed on M5 and above, whose resistance is far below the
# platform's default estimate for clock wires.
set_wire_rc -clock -layer M5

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
utl::info FLW 951 "frame-buffer read gates placed at their registers: $moved"

# MACRO CLOCK GATES
# Every macro clock pin is driven by a clock gate of its own, which goes
# beside the pin, outside the macro's halo, so that its output wire stays
# short and the pin's slew low. The gates' clock pins, not the macros', are
# taken off the clock nets here and join the SRAM tree after the register
# tree is built (flow/post_cts.tcl). A macro clock pin without a gate stops
# the run, since the SRAM tree would then lose its lead by the gate's delay.
set halo [expr {2 * [$block getDbUnitsPerMicron]}]
set ::sram_clock_pins {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set gated [$iterm getNet]
    set gate ""
    foreach load [$gated getITerms] {
      if {[$load isOutputSignal]} { set gate [$load getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 955 "[$macro getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }

    set pin [$iterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    if {[$pin xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin xMax]} {
      set x [expr {[$macro_box xMin] - $halo - $width}]
    } else {
      set x [expr {[$macro_box xMax] + $halo}]
    }
    $gate setLocation $x [expr {$pin_y - $height / 2}]
    $gate setPlacementStatus PLACED

    set clock [$gate findITerm CLK]
    lappend ::sram_clock_pins [list $clock [[$clock getNet] getName]]
    $clock disconnect
  }
}
detailed_placement
utl::info FLW 954 "macro clock gates placed at their pins and taken off the clock nets: [llength $::sram_clock_pins]"
