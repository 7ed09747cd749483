# M7 RESERVATION
# One M7 track in three, across the whole block, is kept free for the chip's
# routes. Each reserved track gets a routing blockage of one track width
# before the power grid is drawn, so neither the grid nor the router lands
# there; the tracks beside it stay usable at minimum spacing.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]

set tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
foreach x [lmap {first second third} $tracks { set first }] {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
utl::info FLW 921 "M7: $reserved of [llength $tracks] tracks reserved"
