# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own, fed from the net that feeds the
# leaf buffer of the register tree nearest to its clock pin, so that it sits
# at the registers' depth. Only buffers and pairs of inverters are followed
# from the clock net, so the pin keeps the clock's phase and sits behind no
# clock gate. A macro clock pin loads 25 fF: hung on a leaf net directly, it
# slowed that leaf's edges past the 60 ps limit (runs/r12).
proc clock_leaves {net inverted} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
      set flip [expr {[regexp {^INV} $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet] $flip]
        }
      }
    } else {
      incr sinks
    }
  }
  if {$sinks > 0 && !$inverted} {
    lappend leaves $net
  }
  return $leaves
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set pins_of {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  dict lappend pins_of [[$iterm getInst] getName] $entry
}

set index 0
dict for {sram entries} $pins_of {
  lassign [lindex $entries 0] iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set root [$block findNet $root_name]
  set leaf_driver ""
  set best_distance 1e18
  foreach leaf [clock_leaves $root 0] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set leaf_driver [$driver getInst]
      }
    }
  }
  set feed $root
  if {$leaf_driver ne "" && [regexp {^(BUF|HB)} [[$leaf_driver getMaster] getName]]} {
    set feed [[$leaf_driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  set side [expr {$leaf_driver ne "" && [lindex [$leaf_driver getLocation] 0] < $pin_x ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * round(2.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "$sram on [$net getName], fed from [$feed getName]"
  incr index
}
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# With the tree built, the port budgets count from the mean clock arrival at
# the registers, so the flow constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/flow.sdc

# REPAIR
# Setup at the slow corner and hold at the fast one, with the flow's margins.
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
