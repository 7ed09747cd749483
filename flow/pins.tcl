# PIN PLACEMENT
# Activation streams on the south edge (M5), the NoC stream on the west edge
# (M4), clocks, resets, scan and status on the north edge (M5). Each group is
# spread evenly over the stretch of its edge that faces its logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched [lmap bterm [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      $bterm getName
    }]
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Places the ports evenly from one end of a stretch to the other, each on a
# track of its layer.
proc spread {names edge from to} {
  set block [ord::get_db_block]
  set top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set layer [expr {$edge eq "left" ? "M4" : "M5"}]
  set pitch 0.048
  set offset 0.012
  set step [expr {($to - $from) / max(1, [llength $names])}]
  set along [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      bottom { set location [list $track 0.096] ; set size {0.024 0.192} }
      top    { set location [list $track [expr {$top - 0.096}]] ; set size {0.024 0.192} }
      left   { set location [list 0.096 $track] ; set size {0.192 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# SOUTH: pixel buffer west of the array, output packer east of it
spread [ports act_in_tdata* act_in_tlast act_in_tvalid act_in_tready] bottom \
  [expr {0.05 * $width}] [expr {0.47 * $width}]
spread [ports act_out_tdata* act_out_tlast act_out_tvalid act_out_tready] bottom \
  [expr {0.53 * $width}] [expr {0.95 * $width}]

# WEST: NoC ingress, west of the weight banks, which stand from 16% to 51%
# of the height (macros.tcl)
spread [ports noc_tdata* noc_tlast noc_tvalid noc_tready] left \
  [expr {0.16 * $height}] [expr {0.51 * $height}]

# RESETS
# Both resets gate the stream handshakes at once on assertion. In the released
# grade they sit on the north edge; the 1,250 MHz grade (RESET_PINS = streams)
# puts each beside the handshake outputs that it gates, since its bound leaves
# 300 ps from noc_rst_n to noc_tready and 425 ps to the activation handshakes.
set resets_at_streams [expr {[info exists ::env(RESET_PINS)] && $::env(RESET_PINS) eq "streams"}]
if {$resets_at_streams} {
  spread {core_rst_n} bottom [expr {0.47 * $width}] [expr {0.53 * $width}]
  spread {noc_rst_n} left [expr {0.51 * $height}] [expr {0.53 * $height}]
}

# NORTH
# Chain i starts and ends in slot i, as the chains are stitched in strips
# from west to east. The NoC clock and reset sit above the NoC ingress, the
# core clock, reset and test controls in the middle.
set chains [llength [ports scan_in*]]
set slot [expr {$width / ($chains + 1)}]
spread [expr {$resets_at_streams ? "noc_clk" : "noc_clk noc_rst_n"}] top 0 [expr {0.5 * $slot}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set from [expr {($chain + 0.5 + ($chain >= $chains / 2)) * $slot}]
  spread [list scan_in\[$chain\] scan_out\[$chain\]] top $from [expr {$from + 0.5 * $slot}]
}
set middle [expr {($chains / 2 + 0.5) * $slot}]
set controls [expr {$resets_at_streams ? {core_clk scan_en scan_mode status_error}
                                        : {core_clk core_rst_n scan_en scan_mode status_error}}]
spread $controls top $middle [expr {$middle + $slot}]
