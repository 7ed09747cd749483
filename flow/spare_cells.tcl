# SPARE CELLS
# Clusters of spare gates and flops for metal-only fixes, placed after global
# placement so that every logic cell has a cluster within SPARE_REACH um.
# Seeds sit at the logic nearest the centroid of each bin of a coarse grid;
# the logic cell farthest from every cluster then gets one of its own until
# none is left beyond the reach. The detailed placer legalizes the clusters
# with the rest.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $units}]

# LOGIC CELLS
set logic {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE" && ![string match CORE_TIE* $type]} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# SEEDS
set core [$block getCoreArea]
set columns $::env(SPARE_SEED_COLUMNS)
set rows $::env(SPARE_SEED_ROWS)
set bin_width [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $rows}]
set bins {}
foreach entry $logic {
  lassign $entry x y
  set column [expr {min(int(($x - [$core xMin]) / $bin_width), $columns - 1)}]
  set row [expr {min(int(($y - [$core yMin]) / $bin_height), $rows - 1)}]
  dict lappend bins "$column,$row" $entry
}
set centers {}
dict for {bin entries} $bins {
  if {[llength $entries] < $::env(SPARE_SEED_MIN_CELLS)} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    set sum_x [expr {$sum_x + [lindex $entry 0]}]
    set sum_y [expr {$sum_y + [lindex $entry 1]}]
  }
  set mean_x [expr {$sum_x / [llength $entries]}]
  set mean_y [expr {$sum_y / [llength $entries]}]
  set best ""
  foreach entry $entries {
    set distance [expr {hypot([lindex $entry 0] - $mean_x, [lindex $entry 1] - $mean_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set center [lrange $entry 0 1]
    }
  }
  lappend centers $center
}

# RESERVED SITES
# With the sites reserved before global placement (spare_sites.tcl), the
# clusters go where the blockages kept the logic out, in place of the seeds
# above, and the blockages go.
if {[info exists ::env(SPARE_SITES)]} {
  set sites [open $::env(SPARE_SITES)]
  set centers [lmap line [split [string trim [read $sites]] "\n"] { list {*}$line }]
  close $sites
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
}

# ROW POINTS
# Repair places buffers after the clusters, so with SPARE_COVER_ROWS set the
# cover takes a point every SPARE_ROW_STEP um along each row as well, and a
# cell placed later anywhere in the rows is within reach too.
set targets $logic
if {[info exists ::env(SPARE_COVER_ROWS)] && $::env(SPARE_COVER_ROWS)} {
  set step [expr {$::env(SPARE_ROW_STEP) * $units}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {set x [expr {$x + $step}]} {
      lappend targets [list $x $y {}]
    }
  }
}

# COVER
set distances [lmap entry $targets { expr {1e12} }]
set seeds [llength $centers]
set added 0
set last 0
while 1 {
  foreach center [lrange $centers $last end] {
    lassign $center center_x center_y
    set distances [lmap entry $targets distance $distances {
      expr {min($distance, hypot([lindex $entry 0] - $center_x, [lindex $entry 1] - $center_y))}
    }]
  }
  set last [llength $centers]
  set farthest 0
  set at 0
  foreach distance $distances {
    if {$distance > $farthest} {
      set farthest $distance
      set far_at $at
    }
    incr at
  }
  if {$farthest <= $reach} break
  lappend centers [lrange [lindex $targets $far_at] 0 1]
  incr added
}
utl::info FLW 941 "spares: [llength $centers] clusters ($seeds seeds, $added for cover),\
  farthest point [format %.1f [expr {double($farthest) / $units}]] um from a cluster before legalization"

# CLUSTER CONTENT
# One cell of each kind a gate-level fix usually needs, more of the simple
# gates, and two scan flops; RVT throughout and legal in the updated kit.
set kinds {
  inv  INVx2_ASAP7_75t_R   3
  buf  BUFx2_ASAP7_75t_R   2
  nand NAND2x1_ASAP7_75t_R 2
  nor  NOR2x1_ASAP7_75t_R  2
  aoi  AOI22x1_ASAP7_75t_R 1
  oai  OAI22x1_ASAP7_75t_R 1
  ao   AO22x1_ASAP7_75t_R  1
  xor  XOR2x1_ASAP7_75t_R  1
  xnor XNOR2x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R  2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Clock of the nearest functional flop, found through clock_of of the scan
# stitching, which runs first in the same hook.
set flops {}
foreach entry $logic {
  set inst [lindex $entry 2]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops [list {*}[lrange $entry 0 1] [clock_of [[$inst findITerm CLK] getNet]]]
}
proc nearest_clock {flops x y} {
  set best ""
  foreach flop $flops {
    lassign $flop flop_x flop_y clock
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $clock
    }
  }
  return $found
}

# PLACEMENT
# Cells go into two rows from the center outward, at the rows' orientation;
# the legalizer then moves them and their neighbours to free sites.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [expr {5000 / $site_width * $site_width}]
proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { return [$row getOrient] }
  }
  return R0
}
set cluster 0
set cells 0
foreach center $centers {
  lassign $center center_x center_y
  set name [format spare_%02d $cluster]
  set base_x [expr {[$core xMin] + (($center_x - $row_width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set base_y [expr {[$core yMin] + (($center_y - [$core yMin]) / $row_height) * $row_height}]
  set base_x [expr {max([$core xMin], min($base_x, [$core xMax] - $row_width))}]
  set base_y [expr {max([$core yMin], min($base_y, [$core yMax] - 2 * $row_height))}]
  set x $base_x
  set y $base_y

  set low [odb::dbNet_create $block ${name}_low]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  [$tie findITerm L] connect $low
  set placed [list $tie]
  foreach {kind master_name count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set clock [nearest_clock $flops $center_x $center_y]
          $iterm connect [[$block findBTerm $clock] getNet]
        } else {
          $iterm connect $low
        }
      }
      lappend placed $inst
    }
  }
  foreach inst $placed {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $base_x + $row_width} {
      set x $base_x
      set y [expr {$y + $row_height}]
    }
    $inst setOrient [row_orient $block $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
    incr cells
  }

  # Gates and ties are kept from repair; the flops stay free for the clock
  # tree builder, which must connect their clock pins.
  foreach inst $placed {
    if {![string match *_flop* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  $low setDoNotTouch 1
  incr cluster
}
global_connect
utl::info FLW 942 "spares: $cells cells in $cluster clusters, one tie cell each"
