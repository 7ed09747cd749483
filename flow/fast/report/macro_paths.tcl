# MACROS IN THE DATA FLOW
# For each macro of a routed database, at one corner with its parasitics:
# the units that its read data reach and that drive its address, write data
# and enables, how far those registers stand from its pins, the worst setup
# slack of its read and write paths, and the hold buffers in front of its
# inputs. Then the units' own centres and the nets of highest fanout inside
# the arithmetic units, the broadcasts. The floorplan record reads these
# figures to judge each macro's place.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(SET_RC)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(REPORT) w]
proc line {text} {
  global out
  puts $out $text
}

# The unit of an instance: its first two name levels inside the block, such as
# u_pointwise.u_mac_array, or the first alone where there is no second.
proc unit_of {name} {
  set parts [split [regsub -all {\\} $name {}] .]
  if {[llength $parts] >= 3 && [string match u_* [lindex $parts 1]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc iterm_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc slack_ps {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} { return "none" }
  # The SDC is in ps.
  format %.1f $value
}

# Counts by unit as "unit count, ..." with the largest first.
proc unit_counts {names} {
  set counts {}
  foreach name $names {
    dict incr counts [unit_of $name]
  }
  set pairs [lsort -integer -decreasing -index 1 [lmap {unit count} $counts { list $unit $count }]]
  join [lmap pair [lrange $pairs 0 2] { format "%s %d" {*}$pair }] ", "
}

# The middle of the macro's pin edge: west in R0, east when mirrored (MY).
proc pin_edge {inst} {
  global dbu
  set box [$inst getBBox]
  set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  list [expr {$x / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

line "# macro  master  orient  x0 y0 x1 y1 (um)"
line "# read:  endpoints, units reached, mean and max distance from the pin (um), worst setup slack (ps)"
line "# write: startpoints, units driving, mean and max distance from the pin (um), worst setup slack (ps), hold buffers in front"
line "# next, prior: the registers one further on (or back), units, mean and max distance from the pin edge (um), worst setup slack (ps) of the paths between"
set total_hold 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  line [format "MACRO %s %s %s %.2f %.2f %.2f %.2f" $name [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  foreach side {read write} {
    set names {}
    set distances {}
    set worst ""
    set holds 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set mterm [$iterm getMTerm]
      set direction [$mterm getIoType]
      if {$side eq "read" && $direction ne "OUTPUT"} continue
      if {$side eq "write" && $direction ne "INPUT"} continue
      set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/[$mterm getName]"]
      if {$pin eq "" || [sta::is_clock $pin]} continue
      set here [iterm_centre $iterm]
      if {$side eq "read"} {
        set ends [get_fanout -from $pin -endpoints_only -flat]
      } else {
        set ends [get_fanin -to $pin -startpoints_only -flat]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} { set worst $slack }
        foreach cell [get_fanin -to $pin -flat -only_cells] {
          if {[string match hold* [get_full_name $cell]]} { incr holds }
        }
      }
      foreach end $ends {
        if {[$end is_top_level_port]} continue
        set cell [$end instance]
        set db_inst [$block findInst [get_full_name $cell]]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
        lappend names [get_full_name $cell]
        lappend distances [distance $here [centre $db_inst]]
        if {$side eq "read"} {
          set slack [get_property $end slack_max]
          if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
      }
    }
    # One register further: the units that the read registers feed, and those
    # that feed the write registers, as distances from the macro's pin edge.
    set edge [pin_edge $inst]
    set far {}
    set far_distances {}
    foreach name [lsort -unique $names] {
      set cell [get_cells $name]
      if {$side eq "read"} {
        set pins [get_pins -of_objects $cell -filter "direction == output"]
        set found [get_fanout -from $pins -endpoints_only -flat]
      } else {
        set pins [get_pins -of_objects $cell -filter "direction == input"]
        set found [get_fanin -to $pins -startpoints_only -flat]
      }
      foreach end $found {
        if {[$end is_top_level_port]} continue
        set other [get_full_name [$end instance]]
        if {$other eq $name} continue
        set db_inst [$block findInst $other]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
        if {[dict exists $far $other]} continue
        dict set far $other 1
        lappend far_distances [distance $edge [centre $db_inst]]
      }
    }
    set far_names [dict keys $far]
    # Worst setup path leaving the read registers, or reaching the write
    # registers.
    set far_slack ""
    set cells [get_cells [lsort -unique $names]]
    if {[llength $cells]} {
      set direction [expr {$side eq "read" ? "-from" : "-to"}]
      foreach path [find_timing_paths $direction $cells -path_delay max -group_path_count 1 \
                      -endpoint_path_count 1] {
        set far_slack [get_property $path slack]
      }
    }
    set far_mean [expr {[llength $far_distances] ? [tcl::mathop::+ {*}$far_distances] / [llength $far_distances] : 0}]
    set far_max [expr {[llength $far_distances] ? [tcl::mathfunc::max {*}$far_distances] : 0}]
    set count [llength [lsort -unique $names]]
    set mean [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0}]
    set max [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}]
    set text [format "  %-5s %5d  (%s)  %.1f %.1f  %s" $side $count [unit_counts [lsort -unique $names]] \
      $mean $max [slack_ps $worst]]
    if {$side eq "write"} {
      append text "  hold $holds"
      incr total_hold $holds
    }
    line $text
    line [format "  %-5s %5d  (%s)  %.1f %.1f  %s" [expr {$side eq "read" ? "next" : "prior"}] \
      [llength $far_names] [unit_counts $far_names] $far_mean $far_max [slack_ps $far_slack]]
  }
}
line [format "hold buffers in front of macro inputs: %d" $total_hold]

# UNITS
# Centre and spread of each unit's standard cells, spares and buffers left out.
line "# unit  cells  centre x y (um)  x range  y range"
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  if {![regexp {^u_} $name]} continue
  dict lappend members [unit_of $name] [centre $inst]
}
foreach unit [lsort [dict keys $members]] {
  set points [dict get $members $unit]
  set xs [lsort -real [lmap p $points { lindex $p 0 }]]
  set ys [lsort -real [lmap p $points { lindex $p 1 }]]
  set n [llength $points]
  set lo [expr {int($n * 0.1)}]
  set hi [expr {int($n * 0.9)}]
  line [format "UNIT %-32s %6d  %6.1f %6.1f  %6.1f-%6.1f  %6.1f-%6.1f" $unit $n \
    [expr {[tcl::mathop::+ {*}$xs] / $n}] [expr {[tcl::mathop::+ {*}$ys] / $n}] \
    [lindex $xs $lo] [lindex $xs $hi] [lindex $ys $lo] [lindex $ys $hi]]
}

# BROADCASTS
# Signal nets of the pointwise and depthwise units by fanout, before the
# repair's buffers split them: the driver's unit, fanout, the half-perimeter
# of the loads and the worst setup slack at a load.
line "# net  fanout  half-perimeter of driver and loads (um)  worst load slack (ps)"
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set name [$net getName]
  if {![regexp {^u_(pointwise|depthwise)} $name]} continue
  set fanout [expr {[llength [$net getITerms]] - 1}]
  if {$fanout >= 24} { lappend nets [list $net $fanout] }
}
foreach pair [lrange [lsort -integer -decreasing -index 1 $nets] 0 19] {
  lassign $pair net fanout
  set xs {}
  set ys {}
  set worst ""
  foreach iterm [$net getITerms] {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne ""} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} { set worst $slack }
      }
    }
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  line [format "NET %s %d %.1f %s" [$net getName] $fanout $hpwl [slack_ps $worst]]
}
close $out
puts "macro paths: $::env(REPORT)"
