# SPARE SITES
# The grade reserves the sites of its spare clusters before global placement,
# so that the logic is placed around them rather than pushed aside by them
# afterwards. The clusters cover the free core area the way spare_cells.tcl
# covers placed logic, with points every 4.32 um along every fourth row in
# place of the logic cells. Each cluster gets a placement blockage of its
# footprint; spare_cells.tcl puts the cluster there after global placement and
# removes the blockage.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_SITE_REACH) * $units}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set footprint_width [expr {5000 / $site_width * $site_width}]

# FREE POINTS
# Points outside every macro's halo are to be covered. A cluster's footprint
# (two rows of 5 um) must clear the halos, so cluster centres are taken only
# from points 4 um clear of every macro and of the core's edge.
set halo [expr {int(1.0 * $units)}]
set clear [expr {int(4.0 * $units)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc outside_macros {macros x y gap} {
  foreach box $macros {
    if {$x > [$box xMin] - $gap && $x < [$box xMax] + $gap && $y > [$box yMin] - $gap && $y < [$box yMax] + $gap} {
      return 0
    }
  }
  return 1
}
set points {}
set candidates {}
set step [expr {int(4.32 * $units)}]
foreach row [$block getRows] {
  # Every fourth row by height: macros split a row into several, one for
  # each channel, so counting the rows themselves skips whole channels.
  set box [$row getBBox]
  if {(([$box yMin] - [$core yMin]) / $row_height) % 4} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    if {![outside_macros $macros $x $y $halo]} continue
    lappend points [list $x $y]
    if {[outside_macros $macros $x $y $clear] && $x > [$core xMin] + $clear && $x < [$core xMax] - $clear \
        && $y > [$core yMin] + $clear && $y < [$core yMax] - $clear} {
      lappend candidates [list $x $y]
    }
  }
}
proc nearest_candidate {candidates x y} {
  set best ""
  foreach candidate $candidates {
    set distance [expr {hypot([lindex $candidate 0] - $x, [lindex $candidate 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $candidate
    }
  }
  return $found
}

# SEEDS AND COVER
# One seed per bin of the coarse grid at the candidate nearest the bin's
# centroid, then a cluster at the candidate nearest the point farthest from
# every cluster, until all points are within the reach. A point that its own
# nearest candidate leaves beyond the reach is given up on; the cover after
# global placement (spare_cells.tcl) takes the logic there.
set columns $::env(SPARE_SEED_COLUMNS)
set rows $::env(SPARE_SEED_ROWS)
set bin_width [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $rows}]
set bins {}
foreach point $points {
  lassign $point x y
  set column [expr {min(int(($x - [$core xMin]) / $bin_width), $columns - 1)}]
  set row [expr {min(int(($y - [$core yMin]) / $bin_height), $rows - 1)}]
  dict lappend bins "$column,$row" $point
}
set centers {}
dict for {bin members} $bins {
  if {[llength $members] < $::env(SPARE_SEED_MIN_POINTS)} continue
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 0 }]] / double([llength $members])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 1 }]] / double([llength $members])}]
  lappend centers [nearest_candidate $candidates $mean_x $mean_y]
}
set distances [lmap point $points { expr {1e12} }]
set given_up 0
set last 0
while 1 {
  foreach center [lrange $centers $last end] {
    lassign $center center_x center_y
    set distances [lmap point $points distance $distances {
      expr {min($distance, hypot([lindex $point 0] - $center_x, [lindex $point 1] - $center_y))}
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
  lassign [lindex $points $far_at] far_x far_y
  set center [nearest_candidate $candidates $far_x $far_y]
  if {hypot([lindex $center 0] - $far_x, [lindex $center 1] - $far_y) > $reach} {
    lset distances $far_at 0
    incr given_up
    continue
  }
  lappend centers $center
}

# BLOCKAGES
# Two rows of the footprint's width at each center, with a site row above and
# below and 1 um at each end for the legalizer.
set margin [expr {int(1.0 * $units)}]
set sites [open $::env(SPARE_SITES) w]
foreach center $centers {
  lassign $center x y
  set y0 [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  odb::dbBlockage_create $block [expr {$x - $footprint_width / 2 - $margin}] [expr {$y0 - $row_height}] \
    [expr {$x + $footprint_width / 2 + $margin}] [expr {$y0 + 3 * $row_height}]
  puts $sites "$x $y"
}
close $sites
utl::info FLW 943 "spare sites: [llength $centers] clusters reserved over [llength $points] free points,\
  $given_up points beyond the reach of any clear site"
