# M6 TO M8 LANDINGS, AND MORE OVER THE STORES
# The released landings (flow/pdn_landings.tcl), then over the pooling and
# parameter stores, with their halo and a margin of GRID_STORE_MARGIN um:
# - two more M6 straps of each net inside each M8 strap of that net, 0.36 um
#   above and below the core's M6 strap (0.072 um from it, the layer's spacing
#   for wide wires), joined to every M5 strap of the net that crosses them by
#   the via that the grid builder put between M5 and M6 there;
# - a landing on the first free M7 track after every reserved one, not only on
#   every third of them, on the core's M6 strap and on the two new ones.
# In r32 the pooling store's VDD current (13 mA) reached its M5 grid through
# 46 M5 to M6 vias and 158 landings, and the store read 1.61% of drop against
# 1.0% or less in the rest of the core (runs/fast_floorplan.rst).
source $::env(FLOW_ROOT)/flow/pdn_landings.tcl

set store_margin [expr {round($::env(GRID_STORE_MARGIN) * $dbu)}]
set m5 [$tech findLayer M5]
set stores {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[string first u_pool $name] < 0 && [string first u_prm $name] < 0} continue
  set box [$inst getBBox]
  lappend stores [list [expr {[$box xMin] - $store_margin}] [expr {[$box yMin] - $store_margin}] \
                    [expr {[$box xMax] + $store_margin}] [expr {[$box yMax] + $store_margin}]]
}
if {[llength $stores] != 2} {
  utl::error FLW 961 "power grid: two stores expected, [llength $stores] found"
}

# Every first free track after a reserved one.
set dense_columns [lmap {reserved free other} $tracks { set free }]
set step [expr {round(0.36 * $dbu)}]
set added_straps 0
set added_vias 0
set added_landings 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set uppers [boxes $net $m8]
  set m5_boxes [boxes $net $m5]
  # The grid builder's M5 to M6 via of this net, as it stands over the stores.
  set via56 ""
  foreach other [$net getSWires] {
    foreach box [$other getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} continue
      set vx [expr {([$box xMin] + [$box xMax]) / 2}]
      set vy [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach store $stores {
        lassign $store sx0 sy0 sx1 sy1
        if {$vx >= $sx0 && $vx <= $sx1 && $vy >= $sy0 && $vy <= $sy1} { set via56 $via }
      }
    }
  }
  if {$via56 eq ""} {
    utl::error FLW 962 "power grid: no M5 to M6 via of $name over the stores"
  }
  foreach store $stores {
    lassign $store sx0 sy0 sx1 sy1
    foreach lower [boxes $net $m6] {
      if {[$lower yMax] < $sy0 || [$lower yMin] > $sy1 || [$lower xMax] < $sx0 || [$lower xMin] > $sx1} continue
      set upper ""
      foreach candidate $uppers {
        if {[$lower yMin] >= [$candidate yMin] && [$lower yMax] <= [$candidate yMax]} { set upper $candidate }
      }
      if {$upper eq ""} continue
      set x0 [expr {max($sx0, [$lower xMin], [$upper xMin])}]
      set x1 [expr {min($sx1, [$lower xMax], [$upper xMax])}]
      set strap_ys [list [expr {([$lower yMin] + [$lower yMax]) / 2}]]
      foreach shift [list -$step $step] {
        set y0 [expr {[$lower yMin] + $shift}]
        set y1 [expr {[$lower yMax] + $shift}]
        if {$y0 < [$upper yMin] || $y1 > [$upper yMax]} continue
        odb::dbSBox_create $swire $m6 $x0 $y0 $x1 $y1 STRIPE
        incr added_straps
        set y [expr {($y0 + $y1) / 2}]
        lappend strap_ys $y
        foreach strap $m5_boxes {
          set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
          if {$x - 200 < $x0 || $x + 200 > $x1 || [$strap yMin] > $y0 || [$strap yMax] < $y1} continue
          odb::dbSBox_create $swire $via56 $x $y STRIPE
          incr added_vias
        }
      }
      foreach y $strap_ys {
        foreach x $dense_columns {
          if {$x < $x0 + 100 || $x > $x1 - 100} continue
          # The core strap already has a landing on every third column.
          if {$y == [lindex $strap_ys 0] && $x in $columns} continue
          odb::dbSBox_create $swire $landing_via $x $y STRIPE
          odb::dbSBox_create $swire $via78 $x $y STRIPE
          incr added_landings
        }
      }
    }
  }
}
utl::info FLW 963 "power grid over the stores: $added_straps M6 straps, $added_vias M5 to M6 vias,\
  $added_landings landings added"
