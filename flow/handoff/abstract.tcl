read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set m7 [$tech findLayer M7]

# RESERVED M7 TRACKS
# The floorplan's blockages are one wire wide on each reserved track, and the
# abstract would merge them with the block's metal beside them. In this
# session only, they give way to blockages over the two tracks between each
# pair of reserved ones, which stop a minimum spacing short of a wire on a
# reserved track.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set start [$die xMin]
foreach {reserved first second} [[$block findTrackGrid $m7] getGridX] {
  if {$reserved - $reach > $start} {
    odb::dbObstruction_create $block $m7 $start [$die yMin] [expr {$reserved - $reach}] [$die yMax]
  }
  set start [expr {$reserved + $reach}]
}
if {$start < [$die xMax]} {
  odb::dbObstruction_create $block $m7 $start [$die yMin] [$die xMax] [$die yMax]
}

# OTHER LAYERS
# M1 to M6, M8 and the implants belong to the block over the whole die. M9
# keeps the shape of its straps, which are the supply pins.
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "IMPLANT" || $name in {M1 M2 M3 M4 M5 M6 M8}} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

# Shapes are written as drawn, because any growth would close the gaps at the
# reserved tracks.
write_abstract_lef -bloat_factor 0 $::env(LEF)
