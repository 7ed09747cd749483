# SRAM CLOCK LEAD
# At one corner: how far each macro clock pin is clocked ahead of the mean
# clock arrival at the registers, the delay of the clock gate in front of it,
# the pin's transition, and the macro inputs' hold with the hold buffers in
# front of them. Parasitics come from SPEF where given, else from placement.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(SET_RC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNER)
set margin [expr {double($::env(HOLD_SLACK_MARGIN))}]
set out [open $::env(REPORT) w]
proc line {text} {
  global out
  puts $out $text
}

proc rise_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# REGISTER TREE
# Mean arrival at the flops of core_clk. Macros and clock gates are not
# sinks of that tree.
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set sum [expr {$sum + [rise_arrival $pin]}]
  incr count
}
if {$count == 0} {
  puts "no register on core_clk"
  exit 1
}
set mean [expr {$sum / $count}]

# MACRO CLOCK PINS
# Distance from a gate's centre to the centre of the macro pin that it drives.
proc gate_reach {gate_name macro_name pin_name} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set gate [[$block findInst $gate_name] getBBox]
  set pin [[[$block findInst $macro_name] findITerm $pin_name] getBBox]
  expr {(abs(([$gate xMin] + [$gate xMax] - [$pin xMin] - [$pin xMax]) / 2.0)
         + abs(([$gate yMin] + [$gate yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $dbu}
}

line [format "corner %s: %d registers, mean clock arrival %.1f ps" $corner $count $mean]
line "# macro pin  gate  gate clock arrival (ps)  pin arrival (ps)  gate delay (ps)  lead (ps)  pin transition (ps)  gate to pin (um)"
set leads {}
set slews {}
set holds 0
set under 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk wclk rclk}} {
      set arrival [rise_arrival $pin]
      set gate_text "none"
      set gate_arrival ""
      set reach "none"
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set gate [$driver instance]
        if {![string match ICG* [get_property $gate ref_name]]} continue
        set gate_text [get_full_name $gate]
        set gate_arrival [rise_arrival [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
        set reach [format %.1f [gate_reach [get_full_name $gate] [get_full_name $macro] $name]]
      }
      set slew [get_property $pin slew_max_rise]
      lappend leads [expr {$mean - $arrival}]
      lappend slews $slew
      line [format "%s/%s  %s  %s  %.1f  %s  %.1f  %.1f  %s" [get_full_name $macro] $name $gate_text \
        [expr {$gate_arrival eq "" ? "none" : [format %.1f $gate_arrival]}] $arrival \
        [expr {$gate_arrival eq "" ? "none" : [format %.1f [expr {$arrival - $gate_arrival}]]}] \
        [expr {$mean - $arrival}] $slew $reach]
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $margin} { incr under }
    foreach cell [get_fanin -to $pin -flat -only_cells] {
      if {[string match hold* [get_full_name $cell]]} { incr holds }
    }
  }
}
set leads [lsort -real $leads]
line [format "lead at %s: %.1f to %.1f ps over %d macro clock pins; pin transition at most %.1f ps" \
  $corner [lindex $leads 0] [lindex $leads end] [llength $leads] [lindex [lsort -real $slews] end]]
line [format "macro inputs under the hold margin of %.0f ps at %s: %d" $margin $corner $under]
line [format "hold buffers in front of macro inputs: %d" $holds]
close $out
