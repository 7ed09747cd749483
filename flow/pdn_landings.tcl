# M6 TO M8 LANDINGS
# Where an M8 strap lies over an M6 strap of its net, a stack of VIA67 and
# VIA78 joins them through a single 32 nm M7 landing. Landings stand on the
# first free track after each reserved one, and on every third of those, so
# their cuts keep the V6 and V7 spacing and nothing lands on a reserved track.
# The two vias alone leave 0.032 x 0.054 um of M7, under the layer's minimum
# area of 0.0022 um2, so the lower via of each landing is a copy of VIA67 whose
# M7 pad is 0.072 um long.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {round(0.016 * $dbu)}]
set half_length [expr {round(0.036 * $dbu)}]
set landing_via [odb::dbVia_create $block VIA67_LANDING]
foreach box [$via67 getBoxes] {
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$layer eq $m7} {
    set x0 [expr {min($x0, -$half_width)}]
    set x1 [expr {max($x1, $half_width)}]
    set y0 [expr {min($y0, -$half_length)}]
    set y1 [expr {max($y1, $half_length)}]
  }
  odb::dbBox_create $landing_via $layer $x0 $y0 $x1 $y1
}
set tracks [[$block findTrackGrid $m7] getGridX]
set columns [lmap {reserved free other} $tracks { set free }]
set columns [lmap {first second third} $columns { set first }]

proc boxes {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend found $box }
    }
  }
  return $found
}

set landings 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach upper [boxes $net $m8] {
    foreach lower [boxes $net $m6] {
      # The M6 strap must lie inside the M8 strap's band.
      if {[$lower yMin] < [$upper yMin] || [$lower yMax] > [$upper yMax]} continue
      set y [expr {([$lower yMin] + [$lower yMax]) / 2}]
      set x0 [expr {max([$lower xMin], [$upper xMin]) + 100}]
      set x1 [expr {min([$lower xMax], [$upper xMax]) - 100}]
      foreach x $columns {
        if {$x < $x0 || $x > $x1} continue
        odb::dbSBox_create $swire $landing_via $x $y STRIPE
        odb::dbSBox_create $swire $via78 $x $y STRIPE
        incr landings
      }
    }
  }
}
utl::info FLW 922 "power grid: $landings M6 to M8 landings"
