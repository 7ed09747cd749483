# HOLD BY PATH CLASS
# Counts the endpoints under the hold margin by class, with the time that
# repair must add to them, so that the buffer count can be traced to a cause.
proc hold_class {pin} {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set name [get_full_name $pin]
  if {[string match fake* $master]} { return sram }
  if {[get_property $pin lib_pin_name] eq "SI"} { return scan }
  if {[string match *stage1* $name]} { return crossing }
  return functional
}

set margin [expr {$::env(HOLD_SLACK_MARGIN)}]
set classes {scan functional sram crossing}
foreach class $classes {
  set count($class) 0
  set deficit($class) 0.0
}
set endpoints [all_registers -data_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[lsearch -exact {clk wclk rclk} [get_property $pin lib_pin_name]] < 0} { lappend endpoints $pin }
  }
}
foreach pin [lsort -unique $endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
  set class [hold_class $pin]
  incr count($class)
  set deficit($class) [expr {$deficit($class) + $margin - $slack}]
}
foreach class $classes {
  utl::info FLW 931 [format "hold under %d ps: %-10s %6d endpoints, %9.1f ps to add" \
    $margin $class $count($class) $deficit($class)]
}
