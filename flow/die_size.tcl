read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# CELL AREA AFTER SCAN
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set cell_area [expr {$cell_area + [area_um2 $scan]}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}

# OUTLINE
set utilization 0.50
set aspect 1.6
set core_area [expr {($cell_area + $macro_area) / $utilization}]
# Height in steps of 8 rows, width in steps of 8 sites; both land on the
# M4 and M5 pitches as well.
set row_step 2.16
set site_step 0.432
set height [expr {ceil(sqrt($core_area / $aspect) / $row_step) * $row_step}]
set width [expr {ceil($height * $aspect / $site_step) * $site_step}]
set margin 2.16
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]

puts [format "die_size: %d scan flops, cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $flops $cell_area $macro_area $width $height]
set out [open $::env(OUT) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_x $die_y]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
close $out
