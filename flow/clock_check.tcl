# DESIGN
# One corner a session, as sign-off times it.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(SET_RC)
read_spef $::env(SPEF)

set corner $::env(CORNER)
set out [open $::env(REPORT) w]
set failed 0

proc report_line {text} {
  global out
  puts $text
  puts $out $text
}

# Midway between the early and the late arrival of the rising edge, as the
# port budgets count it.
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# PORT REGISTERS
# The registers that timed paths from the inputs end at and those that timed
# paths to the outputs start from, by the clock of the port's own delay, so
# that paths of the asynchronous resets, which carry none, are left out.
# Macros and clock gates are no sinks of the tree, as for the mean arrival.
proc tree_sinks {} {
  set sinks {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} continue
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
      dict set sinks [get_full_name $cell] [get_name $clock] $pin
    }
  }
  return $sinks
}

proc port_registers {} {
  set sinks [tree_sinks]
  set found {}
  foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    foreach path [find_timing_paths -$direction $ports -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set side [expr {$direction eq "from" ? "endpoint" : "startpoint"}]
      set clock [get_property $path ${side}_clock]
      set pin [get_property $path $side]
      if {$clock eq "" || [$pin is_top_level_port]} continue
      set cell [get_full_name [$pin instance]]
      set clock [get_name $clock]
      if {[dict exists $sinks $cell $clock]} {
        set clock_pin [dict get $sinks $cell $clock]
        dict set found $clock [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $found
}

# PLANTED FAULT
# For the bad case only: a weak delay cell in front of the leaf net of one
# port register, which moves that register late and slows its clock edge.
set registers [port_registers]
if {[info exists ::env(PLANT)] && $::env(PLANT) ne ""} {
  set victim [lindex [dict values [dict get $registers core_clk]] 0]
  set leaf [get_nets -of_objects $victim]
  set loads [get_pins -of_objects $leaf -filter "direction == input"]
  insert_buffer -buffer_cell $::env(PLANT) -load_pins $loads -buffer_name planted_clock_buffer \
    -net_name planted_clock_net
  report_line "planted $::env(PLANT) in front of [llength $loads] clock pins of [get_full_name $leaf]"
}

# PORT-REGISTER SKEW
dict for {clock pins} $registers {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max($::env(PORT_SKEW_PCT) / 100.0 * $period, $::env(PORT_SKEW_FLOOR))}]
  set mean [mean_clock_arrival $clock]
  set worst 0.0
  set worst_pin ""
  set over 0
  dict for {name pin} $pins {
    set gap [expr {abs([clock_arrival $pin] - $mean)}]
    if {$gap > $limit} {
      incr over
    }
    if {$gap > $worst} {
      set worst $gap
      set worst_pin $name
    }
  }
  set verdict [expr {$over ? "FAIL" : "PASS"}]
  if {$over} {
    set failed 1
  }
  report_line [format "%s port skew %s %s: %.1f ps (at most %.1f ps), %s at %.1f, mean %.1f; %d of %d port registers over" \
    $verdict $clock $corner $worst $limit $worst_pin [clock_arrival [get_pins $worst_pin]] $mean $over [dict size $pins]]
}
if {![dict size $registers]} {
  set failed 1
  report_line "FAIL port skew $corner: no port register found"
}

# CLOCK-PIN SLEW
# Register and latch clock pins, judged at the typical corner and reported at
# the others. Clock gates are not counted, as in sign-off's figure.
set worst_slew 0.0
set worst_slew_pin ""
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
if {$::env(SLEW_JUDGED)} {
  set verdict [expr {$worst_slew > $::env(CLOCK_SLEW_LIMIT) || ![llength $clock_pins] ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  report_line [format "%s clock-pin slew %s: %.1f ps (at most %s ps) at %s, over %d clock pins" \
    $verdict $corner $worst_slew $::env(CLOCK_SLEW_LIMIT) $worst_slew_pin [llength $clock_pins]]
} else {
  report_line [format "note: clock-pin slew %s: %.1f ps at %s, over %d clock pins" \
    $corner $worst_slew $worst_slew_pin [llength $clock_pins]]
}

close $out
exit $failed
