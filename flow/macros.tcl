# MACRO PLACEMENT
# North row, west to east: FB0..FB7, LB0..LB3, PRM, POOL, in pairs whose pins
# face a shared channel. Middle row: the even weight banks west of the MAC
# array with their pins facing east (MY), the odd ones east of it facing west
# (R0). The fakeram pins all lie on the macro's west edge in R0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Macros by role: the index is the number in the instance name nearest to the
# role's name (u_wbank, u_fbuf, ...).
proc macros_of {role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock] || [set at [string first $role $name]] < 0} continue
    set index ""
    set distance 1e9
    foreach span [regexp -all -inline -indices {[0-9]+} $name] {
      set gap [expr {abs([lindex $span 0] - $at)}]
      if {$gap < $distance} {
        set distance $gap
        set index [string range $name {*}$span]
      }
    }
    lappend found [list [expr {$index eq "" ? 0 : $index}] $name]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set frame_banks [macros_of u_fbuf]
set line_banks [macros_of u_lbuf]
set weight_banks [macros_of u_wbank]
set parameter_store [macros_of u_prm]
set pooling_store [macros_of u_pool]
foreach {role list count} [list u_fbuf $frame_banks 8 u_lbuf $line_banks 4 u_wbank $weight_banks 8 \
                             u_prm $parameter_store 1 u_pool $pooling_store 1] {
  if {[llength $list] != $count} {
    utl::error FLW 901 "macro placement: $count macros of $role expected, [llength $list] found"
  }
}

# Positions snap down to 0.432 um in x (sites and M5 pitch) and 0.048 um in
# y (M4 pitch), so the macro pins and supply pins sit on tracks and macros at
# the east and north edges stay inside the core.
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc place {name x y orient {shift 0.0}} {
  place_macro -macro_name $name -location [list [expr {[snap $x 0.432] + $shift}] [snap $y 0.048]] \
    -orientation $orient
}

# The register file's 212 pins stand 0.144 um apart on its west edge, closer
# than the SRAMs'. Centred on M5 tracks, they drew vias straight up from the
# pins, whose M5 ends and M4 patches the router could not space (runs/r11).
# The pooling store sits half an M5 pitch west of the grid, so that its pins
# lie between M5 tracks and are reached on M4.
set pool_shift -0.024

set ram_width 16.72
set ram_height 84.0
set regfile_width 8.36
set regfile_height 33.6
# Halo on each side, and the narrowest row that may stand beside a macro.
set halo 1.0
set min_row 14.0
set back_to_back [expr {2 * $halo}]
set min_channel [expr {$min_row + 2 * $halo}]

# NORTH ROW
set north_row [concat $frame_banks $line_banks $parameter_store $pooling_store]
set north_width [expr {13 * $ram_width + $regfile_width + 6 * $back_to_back}]
set channel [expr {($core_x1 - $core_x0 - $north_width) / 7}]
set stores_in_north_row [expr {$channel >= $min_channel}]
if {!$stores_in_north_row} {
  # The core is too narrow for seven channels: the parameter and pooling
  # stores move to the east end of the middle row, beside the depthwise unit.
  set north_row [concat $frame_banks $line_banks]
  set north_width [expr {12 * $ram_width + 5 * $back_to_back}]
  set channel [expr {($core_x1 - $core_x0 - $north_width) / 6}]
}
utl::info FLW 901 [format "macro placement: north row channels %.2f um" $channel]

set x $core_x0
set y [expr {$core_y1 - $ram_height}]
foreach {west east} $north_row {
  # West macro of a pair faces east (MY), east macro faces west (R0).
  place $west $x $y MY
  set x [expr {$x + $ram_width + $channel}]
  set height [expr {$east in $pooling_store ? $regfile_height : $ram_height}]
  set width [expr {$east in $pooling_store ? $regfile_width : $ram_width}]
  if {$east in $pooling_store} {
    set x [expr {$core_x1 - $width}]
  }
  place $east $x [expr {$core_y1 - $height}] R0 [expr {$east in $pooling_store ? $pool_shift : 0.0}]
  set x [expr {$x + $width + $back_to_back}]
}

# MIDDLE ROW
# The banks sit low enough to leave the wider band along the south edge,
# where the activation streams and the requantizer are.
set free_height [expr {$core_y1 - $core_y0 - 2 * $ram_height}]
set bank_y [expr {$core_y0 + 0.55 * $free_height}]
set noc_width 30.0
# A little over the narrowest channel, so snapping keeps 14 um of rows.
set bank_channel [expr {$min_channel + 1.0}]
set west_banks [lmap {even odd} $weight_banks { set even }]
set east_banks [lmap {even odd} $weight_banks { set odd }]

# Even banks from the NoC ingress eastwards, each with a channel on its pin side.
set x [expr {$core_x0 + $noc_width}]
foreach bank $west_banks {
  place $bank $x $bank_y MY
  set x [expr {$x + $ram_width + $bank_channel}]
}

# Odd banks from the east edge westwards; WB1 faces the array.
set x [expr {$core_x1 - $ram_width}]
if {!$stores_in_north_row} {
  # Parameter and pooling stores at the east end, pins facing the depthwise unit.
  place [lindex $parameter_store 0] $x $bank_y R0
  place [lindex $pooling_store 0] [expr {$x - $bank_channel - $regfile_width}] \
    [expr {$bank_y + $ram_height - $regfile_height}] R0 $pool_shift
  set x [expr {$x - 2 * $bank_channel - $regfile_width - $ram_width}]
}
foreach bank [lreverse $east_banks] {
  place $bank $x $bank_y R0
  set x [expr {$x - $bank_channel - $ram_width}]
}

# LOCK
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
