# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the register tree whose driver is
# nearest to it. Only buffers and pairs of inverters are followed from the
# clock net, so the pin keeps the clock's phase and sits behind no clock gate.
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
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set leaves [clock_leaves [$block findNet $root_name] 0]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf
      }
    }
  }
  if {$best eq ""} {
    set best [$block findNet $root_name]
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from its driver"
}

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
